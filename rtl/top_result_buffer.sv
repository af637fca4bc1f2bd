module top_result_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write,
  input  logic [63:0] write_data,
  input  logic        write_last,

  input  logic        read,
  output logic        read_valid,
  output logic [63:0] read_data,
  output logic        read_last
);

  import pdec_pkg::RES_CREDITS;

  localparam int DEPTH = RES_CREDITS;
  localparam int PTR_W = $clog2(DEPTH);

  logic                  reset;
  logic [PTR_W-1:0]      write_ptr;
  logic [PTR_W-1:0]      read_ptr;
  logic [PTR_W:0]        count;
  logic [DEPTH-1:0][63:0] entry_data;
  logic [DEPTH-1:0]      entry_last;

  assign reset = ~rst_n;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (read) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + (PTR_W+1)'(write) - (PTR_W+1)'(read);
    end
  end

  // one clock gate per word
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_gclk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_ptr == PTR_W'(i)),
      .test_enable (scan_en),
      .gclk        (entry_gclk)
    );

    logic [63:0] word_data;
    logic        word_last;

    always_ff @(posedge entry_gclk) begin
      word_data <= write_data;
      word_last <= write_last;
    end

    assign entry_data[i] = word_data;
    assign entry_last[i] = word_last;
  end

  assign read_valid = count != '0;
  assign read_data = entry_data[read_ptr];
  assign read_last = entry_last[read_ptr];

  // assertions hold from the first reset on, because gate simulation starts from random register values
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  // assertions
  no_overflow : assert property (@(posedge clk) disable iff (reset || !checks_armed) write |-> count < (PTR_W+1)'(DEPTH));
  no_underflow : assert property (@(posedge clk) disable iff (reset || !checks_armed) read |-> read_valid);

endmodule
