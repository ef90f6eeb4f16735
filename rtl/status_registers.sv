// Global registers: identity, deadline, status and the event counters.
// The bus is sampled into registers of our own, a write is applied from them, and read data returns
// from a register two cycles after the bus strobe. Event pulses are registered before they reach the
// counters and the sticky bits, because their sources sit far across the block.
module status_registers
  import monohull_pkg::*;
#(
  parameter int NUM_GROUPS = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  reg_write,
  input  logic                  reg_read,
  input  logic [15:0]           reg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]           reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [63:0]           reg_rdata,
  input  logic                  shot_closed,
  input  logic                  record_late,
  input  logic                  record_out_of_window,
  input  logic                  read_drop,
  input  logic                  timing_overrun,
  input  logic                  timing_order,
  input  logic [3:0]            rejected,
  input  logic [NUM_GROUPS-1:0] overflow_event,
  input  logic                  sweep_done,
  input  logic                  announced,
  output logic [4:0]            deadline
);

  localparam int COUNTERS = 10;
  localparam int SHOTS_CLOSED = 0;
  localparam int LATE_RECORDS = 1;
  localparam int OUT_OF_WINDOW = 2;
  localparam int READ_DROPS = 3;
  localparam int TIMING_OVERRUN = 4;
  localparam int TIMING_ORDER = 5;
  localparam int REJECTED = 6;

  localparam logic [63:0] IDENTITY = {32'h0, 16'h4D48, 8'h00, 8'(NUM_GROUPS)};
  localparam logic [4:0] DEADLINE_RESET = 5'd8;

  logic                  bus_write_q;
  logic                  bus_read_q;
  logic [15:0]           bus_addr_q;
  logic [4:0]            bus_deadline_q;
  logic [NUM_GROUPS-1:0] bus_overflow_clear_q;
  logic                  bus_late_flag_clear_q;
  logic [COUNTERS-1:0]   count_event;
  logic [COUNTERS-1:0]   count_event_q;
  logic [NUM_GROUPS-1:0] overflow_event_q;
  logic [15:0]           counter_q [COUNTERS];
  logic [4:0]            deadline_q;
  logic [NUM_GROUPS-1:0] overflow_q;
  logic [NUM_GROUPS-1:0] overflow_clear;
  logic                  late_flag_q;
  logic                  late_flag_clear;
  logic                  status_write;
  logic [7:0]            overflow_field;
  logic [63:0]           status_value;
  logic [63:0]           read_value;
  logic [63:0]           rdata_q;

  // Bus stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_write_q <= 1'b0;
      bus_read_q <= 1'b0;
      bus_addr_q <= '0;
      bus_deadline_q <= '0;
      bus_overflow_clear_q <= '0;
      bus_late_flag_clear_q <= 1'b0;
    end else begin
      bus_write_q <= reg_write;
      bus_read_q <= reg_read;
      bus_addr_q <= reg_addr;
      bus_deadline_q <= reg_wdata[4:0];
      bus_overflow_clear_q <= reg_wdata[8 +: NUM_GROUPS];
      bus_late_flag_clear_q <= reg_wdata[16];
    end
  end

  // Event stage
  assign count_event[SHOTS_CLOSED] = shot_closed;
  assign count_event[LATE_RECORDS] = record_late;
  assign count_event[OUT_OF_WINDOW] = record_out_of_window;
  assign count_event[READ_DROPS] = read_drop;
  assign count_event[TIMING_OVERRUN] = timing_overrun;
  assign count_event[TIMING_ORDER] = timing_order;
  assign count_event[REJECTED+3:REJECTED] = rejected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_event_q <= '0;
      overflow_event_q <= '0;
    end else begin
      count_event_q <= count_event;
      overflow_event_q <= overflow_event;
    end
  end

  // Saturating counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter_q[i] <= '0;
      end
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (count_event_q[i] && counter_q[i] != 16'hFFFF) begin
          counter_q[i] <= counter_q[i] + 16'd1;
        end
      end
    end
  end

  // Deadline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deadline_q <= DEADLINE_RESET;
    end else if (bus_write_q && bus_addr_q == ADDR_DEADLINE) begin
      deadline_q <= bus_deadline_q;
    end
  end

  assign deadline = deadline_q;

  // Sticky status bits
  assign status_write = bus_write_q && bus_addr_q == ADDR_STATUS;
  assign overflow_clear = status_write ? bus_overflow_clear_q : '0;
  assign late_flag_clear = status_write && bus_late_flag_clear_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_q <= '0;
    end else begin
      overflow_q <= overflow_event_q | (overflow_q & ~overflow_clear);
    end
  end

  // Reserved late-record flag. It has no set input in this revision, and the metal-only respin ORs
  // the write crossbar's record_late into its input, so the register must be kept through synthesis.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_flag_q <= 1'b0;
    end else begin
      late_flag_q <= late_flag_q && !late_flag_clear;
    end
  end

  // Read data
  assign overflow_field = 8'(overflow_q);
  assign status_value = {47'h0, late_flag_q, overflow_field, 6'h0, announced, sweep_done};

  always_comb begin
    case (bus_addr_q)
      ADDR_ID: read_value = IDENTITY;
      ADDR_DEADLINE: read_value = {59'h0, deadline_q};
      ADDR_STATUS: read_value = status_value;
      ADDR_SHOTS_CLOSED: read_value = {48'h0, counter_q[SHOTS_CLOSED]};
      ADDR_LATE_RECORDS: read_value = {48'h0, counter_q[LATE_RECORDS]};
      ADDR_OUT_OF_WINDOW: read_value = {48'h0, counter_q[OUT_OF_WINDOW]};
      ADDR_READ_DROPS: read_value = {48'h0, counter_q[READ_DROPS]};
      ADDR_TIMING_OVERRUN: read_value = {48'h0, counter_q[TIMING_OVERRUN]};
      ADDR_TIMING_ORDER: read_value = {48'h0, counter_q[TIMING_ORDER]};
      ADDR_REJECTED: read_value = {48'h0, counter_q[REJECTED]};
      ADDR_REJECTED + 16'd1: read_value = {48'h0, counter_q[REJECTED+1]};
      ADDR_REJECTED + 16'd2: read_value = {48'h0, counter_q[REJECTED+2]};
      ADDR_REJECTED + 16'd3: read_value = {48'h0, counter_q[REJECTED+3]};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else begin
      rdata_q <= bus_read_q ? read_value : '0;
    end
  end

  assign reg_rdata = rdata_q;

endmodule
