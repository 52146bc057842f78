// ============================================================================
// lsq_slice_bist.sv
// March C- self-test of both slice SRAMs
// ============================================================================

module lsq_slice_bist
  import lsq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 bist_start,
  input  logic [DATA_BITS-1:0] store_rdata,
  input  logic [DATA_BITS-1:0] return_rdata,

  output logic                 active,
  output logic                 sram_ce,
  output logic                 sram_we,
  output logic [5:0]           sram_addr,
  output logic                 sram_bit,

  output logic                 bist_done,
  output logic [1:0]           bist_fail
);

  // ==========================================================================
  // March elements
  // ==========================================================================

  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic [2:0] element;
  logic [5:0] address;
  logic       second;
  logic       has_read;
  logic       has_write;
  logic       going_down;
  logic       read_bit;
  logic       write_bit;
  logic       reading;
  logic       address_last;
  logic       element_last;
  logic       finish;

  assign has_read     = element != 3'd0;
  assign has_write    = element != LAST_ELEMENT;
  assign going_down   = (element == 3'd3) || (element == 3'd4);
  assign read_bit     = (element == 3'd2) || (element == 3'd4);
  assign write_bit    = (element == 3'd1) || (element == 3'd3);
  assign reading      = has_read && !second;
  assign address_last = going_down ? (address == 6'd0) : (address == 6'd63);
  assign element_last = !(has_read && has_write && !second) && address_last;
  assign finish       = active && element_last && (element == LAST_ELEMENT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (bist_start) begin
      active <= 1'b1;
    end else if (finish) begin
      active <= 1'b0;
    end
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (bist_start) begin
      element <= 3'd0;
      address <= 6'd0;
      second  <= 1'b0;
    end else if (active) begin
      if (has_read && has_write && !second) begin
        second <= 1'b1;
      end else if (!address_last) begin
        second  <= 1'b0;
        address <= going_down ? address - 6'd1 : address + 6'd1;
      end else begin
        second  <= 1'b0;
        element <= element + 3'd1;
        address <= (element == 3'd2) || (element == 3'd3) ? 6'd63 : 6'd0;
      end
    end
  end

  assign sram_ce   = active;
  assign sram_we   = !reading;
  assign sram_addr = address;
  assign sram_bit  = write_bit;

  // ==========================================================================
  // Compare, one cycle after each read
  // ==========================================================================

  logic compare_valid;
  logic compare_bit;
  logic compare_last;
  logic store_bad;
  logic return_bad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_last  <= 1'b0;
    end else begin
      compare_valid <= active && reading;
      compare_last  <= finish;
    end
  end

  always_ff @(posedge clk) begin
    compare_bit <= read_bit;
  end

  assign store_bad  = store_rdata != {DATA_BITS{compare_bit}};
  assign return_bad = return_rdata != {DATA_BITS{compare_bit}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 2'b00;
      bist_done <= 1'b0;
    end else begin
      bist_done <= compare_last;
      if (bist_start) begin
        bist_fail <= 2'b00;
      end else if (compare_valid) begin
        bist_fail <= bist_fail | {return_bad, store_bad};
      end
    end
  end

endmodule
