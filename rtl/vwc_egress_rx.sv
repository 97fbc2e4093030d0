module vwc_egress_rx #(
  parameter int WIDTH = 312,
  parameter int DEPTH = 4,
  parameter bit PASS  = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_word,
  output logic             ready,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_word,
  output logic             next_valid,
  input  logic             pop
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] write_ptr;
  logic [POINTER_BITS-1:0] read_ptr;
  logic [2:0]              count;
  logic [2:0]              count_next;
  logic                    ready_d1;

  logic [WIDTH-1:0] entry [DEPTH];

  // with PASS set an empty buffer hands the arriving word on in the same
  // cycle, and the copy written into the entry is skipped by the read pointer
  assign head_valid = count != 3'd0 || (PASS && in_valid);
  assign head_word  = (PASS && count == 3'd0) ? in_word : entry[read_ptr];
  assign next_valid = count >= 3'd2;
  assign count_next = count + {2'b00, in_valid} - {2'b00, pop};

  // a ready in cycle t allows a transfer in t+2, so the transfers allowed by
  // the last two readies may still arrive on top of what the buffer holds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= 3'd0;
      ready     <= 1'b0;
      ready_d1  <= 1'b0;
    end else begin
      if (in_valid) begin
        write_ptr <= write_ptr == POINTER_BITS'(DEPTH - 1) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr == POINTER_BITS'(DEPTH - 1) ? '0 : read_ptr + 1'b1;
      end
      count    <= count_next;
      ready    <= count_next + {2'b00, ready} + {2'b00, ready_d1} < 3'(DEPTH);
      ready_d1 <= ready;
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    vwc_clock_gate u_gate (
      .clk     (clk),
      .enable  (in_valid && write_ptr == POINTER_BITS'(k)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= in_word;
    end

    assign entry[k] = value;
  end

endmodule
