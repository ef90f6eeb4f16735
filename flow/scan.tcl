source [file join [file dirname [info script]] setup.tcl]

read_db $results/2_pins.odb

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Scan flops
# The kit's scan flops have more pins than the plain ones, which the database
# refuses to swap in place, so each flop is rebuilt as its twin on the same nets.
# Until the chains are stitched after placement, scan data reads the flop's own
# output, which adds no net and holds the flop in shift.
set swapped [dict create]
foreach inst [$block getInsts] {
  set twin [scan_master [$inst getMaster]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set plain [[$inst getMaster] getName]
  set flop [odb::dbInst_create $block $twin "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  $flop rename $name
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  [$flop findITerm SCE] connect $scan_enable
  set output [[$flop findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}__q"]
    [$flop findITerm Q] connect $output
  }
  [$flop findITerm SCD] connect $output
  dict incr swapped "$plain -> [$twin getName]"
}
dict for {pair count} $swapped {
  puts "scan: $count $pair"
}

# Flops left plain
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm SCE] eq "NULL" && [$master findMTerm GCLK] eq "NULL"} {
    puts "scan: no scan twin for [$inst getName] ([$master getName])"
    incr plain
  }
}
if {$plain} {
  error "$plain flops have no scan twin"
}

write_stage 3_scan
