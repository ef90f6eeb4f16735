"""Spare-cell check on a small generated layout, good and broken."""

import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).with_name("spare_check.py")
DBU = 1000
ROW_HEIGHT = 3.78
GATES = {"nand2": ("sg13g2_nand2_1", ("A", "B")), "nor2": ("sg13g2_nor2_1", ("A", "B")),
         "inv": ("sg13g2_inv_1", ("A",)), "mux2": ("sg13g2_mux2_1", ("A0", "A1", "S")),
         "a21o": ("sg13g2_a21o_1", ("A1", "A2", "B1"))}

# An L of 450 x 300 um with the northeast square notched out, so five of its six
# squares hold rows.
SQUARES = [(0, 0), (1, 0), (2, 0), (0, 1), (1, 1)]


class Layout:
    def __init__(self):
        self.components = {}
        self.nets = {}
        self.ports = {"clk": "INPUT", "scan_en": "INPUT", "enable": "INPUT", "scan_in[0]": "INPUT",
                      "scan_in[1]": "INPUT", "scan_out[0]": "OUTPUT", "scan_out[1]": "OUTPUT"}
        self.map_rows = {}
        self.chains = []
        self.extra_rows = []
        self.blockages = []
        self.build()

    def add(self, name, master, x, y):
        self.components[name] = [master, x, y]

    def connect(self, net, instance, pin):
        for pins in self.nets.values():
            if (instance, pin) in pins:
                pins.remove((instance, pin))
        self.nets.setdefault(net, []).append((instance, pin))

    def net_of(self, instance, pin):
        return next((net for net, pins in self.nets.items() if (instance, pin) in pins), None)

    def build(self):
        for port in self.ports:
            self.connect(port, "PIN", port)

        # Clock tree, one leaf a square, and a clock gate
        self.add("clock_root", "sg13g2_buf_16", 200.16, 151.2)
        self.connect("clk", "clock_root", "A")
        self.connect("clknet_0", "clock_root", "X")
        self.add("clock_gate", "sg13g2_slgcp_1", 210.24, 151.2)
        self.connect("clknet_0", "clock_gate", "CLK")
        self.connect("enable", "clock_gate", "GATE")
        self.connect("gclk", "clock_gate", "GCLK")
        self.add("scan_enable_invert_0", "sg13g2_inv_2", 230.4, 151.2)
        self.connect("scan_en", "scan_enable_invert_0", "A")
        self.connect("scan_enable_inverted", "scan_enable_invert_0", "Y")
        self.add("scan_enable_invert_1", "sg13g2_inv_4", 232.32, 151.2)
        self.connect("scan_enable_inverted", "scan_enable_invert_1", "A")
        self.connect("scan_enable_restored", "scan_enable_invert_1", "Y")
        self.add("scan_enable_buffer", "sg13g2_buf_4", 220.32, 151.2)
        self.connect("scan_enable_restored", "scan_enable_buffer", "A")
        self.connect("scan_enable", "scan_enable_buffer", "X")
        self.connect("scan_enable", "clock_gate", "SCE")

        # Spare clusters and functional flops
        flops = []
        for column, line in SQUARES:
            square = f"{column}_{line}"
            x = column * 150 + 20.16
            y = ROW_HEIGHT * (5 if line == 0 else 45)
            self.add(f"leaf_buffer_{square}", "sg13g2_buf_8", x, y + 2 * ROW_HEIGHT)
            self.connect("clknet_0", f"leaf_buffer_{square}", "A")
            self.connect(f"clknet_leaf_{square}", f"leaf_buffer_{square}", "X")
            for tie in ("tielo", "tiehi"):
                self.add(f"spare_{square}_{tie}", f"sg13g2_{tie}", x, y)
                self.connect(f"spare_{square}_{tie}", f"spare_{square}_{tie}", "L_LO" if tie == "tielo" else "L_HI")
                x += 1.92
            for kind, (master, inputs) in GATES.items():
                name = f"spare_{square}_{kind}"
                self.add(name, master, x, y)
                for pin in inputs:
                    self.connect(f"spare_{square}_tielo", name, pin)
                self.map_rows[name] = [name, kind, master, x, y, "", "", ""]
                x += 5.76
            self.connect(f"spare_{square}_mux2_out", f"spare_{square}_mux2", "X")
            name = f"spare_{square}_flop"
            self.add(name, "sg13g2_sdfrbpq_1", x, y)
            self.connect(f"spare_{square}_tielo", name, "D")
            self.connect(f"spare_{square}_tiehi", name, "RESET_B")
            self.map_rows[name] = [name, "flop", "sg13g2_sdfrbpq_1", x, y, f"clknet_leaf_{square}", "", ""]
            functional = [f"u_core/state_q\\[{column}\\]\\[{line}\\]\\[{index}\\]" for index in range(3)]
            for index, flop in enumerate(functional):
                self.add(flop, "sg13g2_sdfrbpq_1", x + 20.16 + 17.28 * index, y + ROW_HEIGHT)
            for flop in [name] + functional:
                self.connect(f"clknet_leaf_{square}", flop, "CLK")
            flops += [functional[0], name] + functional[1:]
            self.add(f"logic_{square}", "sg13g2_nand2_1", x, y + 3 * ROW_HEIGHT)
            self.connect(f"data_{square}", functional[0], "Q")
            self.connect(f"data_{square}", f"logic_{square}", "A")
        for index in range(2):
            flop = f"u_core/gated_q\\[{index}\\]"
            self.add(flop, "sg13g2_sdfrbpq_1", 100.32 + 17.28 * index, 190.26)
            self.connect("gclk", flop, "CLK")
            flops.append(flop)
        for flop in flops:
            self.connect("scan_enable", flop, "SCE")

        # Two scan chains, the first with two inverters and the second with a
        # buffer between two of their flops
        half = len(flops) // 2
        for index, order in enumerate((flops[:half], flops[half:])):
            previous = f"scan_in[{index}]"
            for position, flop in enumerate(order):
                self.connect(previous, flop, "SCD")
                previous = self.net_of(flop, "Q") or f"{flop}_scan"
                self.connect(previous, flop, "Q")
                if index == 0 and position == 2:
                    for stage in range(2):
                        self.add(f"scan_invert_{stage}", "sg13g2_inv_1", 130.56 + 0.96 * stage, 190.26)
                        self.connect(previous, f"scan_invert_{stage}", "A")
                        previous = f"scan_inverted_{stage}"
                        self.connect(previous, f"scan_invert_{stage}", "Y")
                if index == 1 and position == 3:
                    self.add("scan_buffer", "sg13g2_buf_1", 120.48, 190.26)
                    self.connect(previous, "scan_buffer", "A")
                    previous = "scan_buffered"
                    self.connect(previous, "scan_buffer", "X")
                if flop in self.map_rows:
                    self.map_rows[flop][6:8] = [index, position]
            self.connect(previous, "PIN", f"scan_out[{index}]")
            self.chains.append((index, "clk", order))

        # Fill and decap, which the count leaves out
        for index in range(2000):
            self.add(f"FILLER_{index}", "sg13g2_fill_2" if index % 2 else "sg13g2_decap_4", 4.8 + (0.96 * index) % 280,
                     ROW_HEIGHT * (10 + index // 290))

    def write(self, folder):
        folder = Path(folder)
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN tiny ;",
                 f"UNITS DISTANCE MICRONS {DBU} ;",
                 "DIEAREA ( 0 0 ) ( 0 300000 ) ( 300000 300000 ) ( 300000 150000 ) ( 450000 150000 ) ( 450000 0 ) ;"]
        for row in range(1, 38):
            lines.append(f"ROW ROW_{row} CoreSite 4800 {round(row * ROW_HEIGHT * DBU)} {'FS' if row % 2 else 'N'} "
                         f"DO 917 BY 1 STEP 480 0 ;")
        for row in range(40, 78):
            lines.append(f"ROW ROW_{row} CoreSite 4800 {round(row * ROW_HEIGHT * DBU)} {'FS' if row % 2 else 'N'} "
                         f"DO 606 BY 1 STEP 480 0 ;")
        lines += self.extra_rows
        lines.append("TRACKS X 480 DO 937 STEP 480 LAYER Metal1 ;")
        lines.append("VIAS 1 ;")
        lines.append("    - via1_2 + VIARULE via1Array + CUTSIZE 190 190 + LAYERS Metal1 Via1 Metal2 + ROWCOL 1 5 ;")
        lines.append("END VIAS")
        if self.blockages:
            lines.append(f"BLOCKAGES {len(self.blockages)} ;")
            lines += [f"    {blockage}" for blockage in self.blockages]
            lines.append("END BLOCKAGES")
        lines.append(f"COMPONENTS {len(self.components)} ;")
        for name, (master, x, y) in self.components.items():
            lines.append(f"    - {name} {master} + PLACED ( {round(x * DBU)} {round(y * DBU)} ) N ;")
        lines.append("END COMPONENTS")
        lines.append(f"PINS {len(self.ports) + 2} ;")
        for index, (port, direction) in enumerate(self.ports.items()):
            lines.append(f"    - {port} + NET {port} + DIRECTION {direction} + USE SIGNAL")
            lines.append("      + PORT")
            lines.append("        + LAYER Metal3 ( -140 -140 ) ( 140 140 )")
            lines.append(f"        + PLACED ( {10000 + 5000 * index} 0 ) N ;")
        lines.append("    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER")
        lines.append("      + PORT + LAYER TopMetal1 ( -1100 -100000 ) ( 1100 100000 ) + FIXED ( 5000 150000 ) N ;")
        lines.append("    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND")
        lines.append("      + PORT + LAYER TopMetal1 ( -1100 -100000 ) ( 1100 100000 ) + FIXED ( 9000 150000 ) N ;")
        lines.append("END PINS")
        lines.append("SPECIALNETS 2 ;")
        for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            lines.append(f"    - {supply} ( PIN {supply} ) ( * {supply} ) + USE {use}")
            lines.append("      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 4800 3780 ) ( 445000 3780 )")
            lines.append("      NEW Metal1 0 + SHAPE STRIPE ( 5000 3780 ) via1_2 ;")
        lines.append("END SPECIALNETS")

        # Connections wrap after three pins, and some nets carry routing whose
        # points look like connections.
        lines.append(f"NETS {len(self.nets)} ;")
        for number, (net, pins) in enumerate(self.nets.items()):
            if not pins:
                continue
            text = f"    - {net}"
            for index, (instance, pin) in enumerate(pins):
                if index and index % 3 == 0:
                    lines.append(text)
                    text = "     "
                text += f" ( {instance} {pin} )"
            if number % 2:
                lines.append(text + " + USE SIGNAL")
                lines.append("      + ROUTED Metal2 ( 1000 2000 ) ( * 5000 ) via1_2")
                lines.append("      NEW Metal3 ( 1000 5000 ) ( 9000 * ) ;")
            else:
                lines.append(text + " + USE SIGNAL ;")
        lines.append("END NETS")
        lines.append("END DESIGN")
        (folder / "tiny.def").write_text("\n".join(lines) + "\n")

        header = "instance,type,master,x_um,y_um,leaf,chain,position"
        rows = [",".join(f"{field:.3f}" if isinstance(field, float) else str(field) for field in row)
                for row in self.map_rows.values()]
        (folder / "spares.csv").write_text("\n".join([header] + rows) + "\n")
        (folder / "chains.txt").write_text("".join(
            f"{index:2d} {clock:<8s} {len(order):6d} {order[0]} {order[-1]}\n" for index, clock, order in self.chains))
        return folder / "spares.csv", folder / "tiny.def", folder / "chains.txt"


def run(folder, layout, map_path=None, def_path=None, chains_path=None):
    written = layout.write(folder)
    arguments = [sys.executable, str(SCRIPT), "--map", str(map_path or written[0]), "--def", str(def_path or written[1]),
                 "--chains", str(chains_path or written[2])]
    result = subprocess.run(arguments, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def failed_checks(output):
    return {line[5:].split(":")[0] for line in output.splitlines() if line.startswith("FAIL ")}


# Good layout
def test_good_layout_passes(tmp_path):
    code, output = run(tmp_path, Layout())
    assert code == 0, output
    for name in ("count", "map", "coverage", "gate inputs", "flops"):
        assert f"PASS {name}:" in output, output
    assert "30 spare cells in the DEF of 75 instances" in output, output
    assert "not counting 2,000 fill, decap and antenna cells" in output, output
    assert "5 of 5 squares" in output, output


def test_map_within_tolerance_passes(tmp_path):
    layout = Layout()
    layout.map_rows["spare_0_0_inv"][3] += 0.005
    code, output = run(tmp_path, layout)
    assert code == 0, output


def blocked_row(layout, soft):
    # A row of 90 um in square (2, 1), with a placement blockage over all of it
    layout.extra_rows.append("ROW ROW_extra CoreSite 310080 162540 N DO 188 BY 1 STEP 480 0 ;")
    kind = "+ SOFT " if soft else ""
    layout.blockages.append(f"- PLACEMENT {kind}RECT ( 310080 162540 ) ( 400320 166320 ) ;")


def test_row_under_hard_blockage_needs_no_spares(tmp_path):
    layout = Layout()
    blocked_row(layout, soft=False)
    code, output = run(tmp_path, layout)
    assert code == 0, output
    assert "5 of 5 squares" in output, output


# Broken layouts
def test_row_under_soft_blockage_needs_spares(tmp_path):
    layout = Layout()
    blocked_row(layout, soft=True)
    code, output = run(tmp_path, layout)
    assert code == 1
    assert failed_checks(output) == {"coverage"}, output
    assert "square (2, 1)" in output, output


def test_unparsed_blockage_fails(tmp_path):
    layout = Layout()
    layout.blockages.append("- PLACEMENT RECT ( 310080 162540 ) ;")
    code, output = run(tmp_path, layout)
    assert code == 1
    assert "unparsed placement blockage" in output, output


def test_missing_type_in_one_square_fails(tmp_path):
    layout = Layout()
    layout.components["spare_1_1_a21o"][1:] = [60.0, 170.1]
    layout.map_rows["spare_1_1_a21o"][3:5] = [60.0, 170.1]
    code, output = run(tmp_path, layout)
    assert code == 1
    assert failed_checks(output) == {"coverage"}, output
    assert "square (1, 1)" in output and "no a21o" in output, output


def test_count_under_one_percent_fails(tmp_path):
    layout = Layout()
    for index in range(3000):
        layout.add(f"logic_{index}", "sg13g2_inv_1", 4.8 + 0.48 * (index % 500), ROW_HEIGHT * (20 + index // 500))
    code, output = run(tmp_path, layout)
    assert code == 1
    assert failed_checks(output) == {"count"}, output
    assert "30 spare cells in the DEF of 3,075 instances (0.98%" in output, output


def test_map_row_placed_elsewhere_fails(tmp_path):
    layout = Layout()
    layout.map_rows["spare_2_0_nor2"][4] += 3.78
    code, output = run(tmp_path, layout)
    assert code == 1
    assert failed_checks(output) == {"map"}, output
    assert "spare_2_0_nor2: at (" in output, output


def test_flop_on_gated_leaf_fails(tmp_path):
    layout = Layout()
    layout.connect("gclk", "spare_0_1_flop", "CLK")
    layout.map_rows["spare_0_1_flop"][5] = "gclk"
    code, output = run(tmp_path, layout)
    assert code == 1
    assert failed_checks(output) == {"flops"}, output
    assert "spare_0_1_flop: leaf gclk behind clock gate clock_gate" in output, output


def test_leaf_with_nine_sinks_fails(tmp_path):
    layout = Layout()
    for index in range(5):
        layout.add(f"extra_q_{index}", "sg13g2_dfrbpq_1", 60.0 + 17.28 * index, ROW_HEIGHT * 8)
        layout.connect("clknet_leaf_1_0", f"extra_q_{index}", "CLK")
    code, output = run(tmp_path, layout)
    assert code == 1
    assert failed_checks(output) == {"flops"}, output
    assert "leaf clknet_leaf_1_0 has 9 sinks, at most 8" in output, output


def test_gate_with_untied_input_fails(tmp_path):
    layout = Layout()
    layout.connect("data_0_0", "spare_0_0_nand2", "B")
    code, output = run(tmp_path, layout)
    assert code == 1
    assert failed_checks(output) == {"gate inputs"}, output
    assert "spare_0_0_nand2: input B on data_0_0, driven by u_core/state_q[0][0][0] Q" in output, output


def test_gate_input_left_open_fails(tmp_path):
    layout = Layout()
    layout.nets["spare_1_0_tielo"].remove(("spare_1_0_a21o", "B1"))
    code, output = run(tmp_path, layout)
    assert code == 1
    assert "spare_1_0_a21o: input B1 is not connected" in output, output


def test_gate_output_with_load_fails(tmp_path):
    layout = Layout()
    layout.connect("spare_0_0_mux2_out", "logic_0_0", "B")
    code, output = run(tmp_path, layout)
    assert code == 1
    assert failed_checks(output) == {"gate inputs"}, output
    assert "output X on spare_0_0_mux2_out, which also reaches logic_0_0 B" in output, output


def test_flop_at_wrong_chain_position_fails(tmp_path):
    layout = Layout()
    layout.map_rows["spare_1_1_flop"][7] += 1
    code, output = run(tmp_path, layout)
    assert code == 1
    assert failed_checks(output) == {"flops"}, output
    assert "spare_1_1_flop: position 6 of chain 1, the map gives position 7 of chain 1" in output, output


def test_flop_off_scan_enable_fails(tmp_path):
    layout = Layout()
    layout.connect("enable", "spare_2_0_flop", "SCE")
    code, output = run(tmp_path, layout)
    assert code == 1
    assert "spare_2_0_flop: SCE reaches port enable, not scan_en" in output, output


def test_flop_on_inverted_scan_enable_fails(tmp_path):
    layout = Layout()
    layout.connect("scan_enable_inverted", "spare_1_0_flop", "SCE")
    code, output = run(tmp_path, layout)
    assert code == 1
    assert failed_checks(output) == {"flops"}, output
    assert "spare_1_0_flop: SCE reaches port scan_en through an odd number of inverters (1)" in output, output


def test_stale_chain_list_fails(tmp_path):
    layout = Layout()
    written = layout.write(tmp_path)
    first, second = written[2].read_text().splitlines()
    fields = first.split()
    fields[2] = str(int(fields[2]) - 1)
    stale = tmp_path / "stale.txt"
    stale.write_text(f"{' '.join(fields)}\n{second}\n")
    code, output = run(tmp_path, layout, chains_path=stale)
    assert code == 1
    assert failed_checks(output) == {"flops"}, output
    assert "chain 0: traced 11 flops" in output, output


# Bad inputs
@pytest.mark.parametrize("which", ["map", "def", "chains"])
def test_missing_file_fails(tmp_path, which):
    missing = tmp_path / "missing"
    code, output = run(tmp_path, Layout(), **{f"{which}_path": missing})
    assert code == 1
    assert "FAIL input:" in output, output


def test_empty_map_fails(tmp_path):
    empty = tmp_path / "empty.csv"
    empty.write_text("instance,type,master,x_um,y_um,leaf,chain,position\n")
    code, output = run(tmp_path, Layout(), map_path=empty)
    assert code == 1
    assert "the map holds no spare cell" in output, output


@pytest.mark.parametrize("line, message", [
    ("spare_9_9_xor2,xor2,sg13g2_xor2_1,1.0,1.0,,,", "unknown type 'xor2'"),
    ("spare_9_9_inv,inv,sg13g2_inv_1,1.0", "4 fields, expected 8"),
    ("spare_9_9_inv,inv,sg13g2_inv_1,one,1.0,,,", "is not a number"),
    ("spare_9_9_flop,flop,sg13g2_sdfrbpq_1,1.0,1.0,,0,", "a spare flop needs a leaf"),
    ("spare_9_9_inv,inv,sg13g2_nand2_1,1.0,1.0,,,", "is not a inv spare"),
])
def test_bad_map_line_fails(tmp_path, line, message):
    layout = Layout()
    written = layout.write(tmp_path)
    bad = tmp_path / "bad.csv"
    bad.write_text(written[0].read_text() + line + "\n")
    code, output = run(tmp_path, layout, map_path=bad)
    assert code == 1
    assert message in output, output


def test_unparsed_def_line_fails(tmp_path):
    layout = Layout()
    written = layout.write(tmp_path)
    bad = tmp_path / "bad.def"
    bad.write_text(written[1].read_text().replace("( spare_0_0_nand2 A )", "( spare_0_0_nand2 A", 1))
    code, output = run(tmp_path, layout, def_path=bad)
    assert code == 1
    assert "unparsed connection" in output, output
