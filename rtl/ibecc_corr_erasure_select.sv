// Erasure locator sequencer

module ibecc_corr_erasure_select (
  input  logic        clk,
  input  logic        load,
  input  logic [39:0] era_mask,
  output logic        locator_valid,
  output logic [7:0]  locator
);

  import ibecc_gf_pkg::*;

  localparam int POSITIONS = 40;
  localparam int PREFIX_LEVELS = 6;

  // locator alpha^n of every position
  function automatic logic [8*POSITIONS-1:0] locator_table();
    logic [8*POSITIONS-1:0] table_bits;
    for (int n = 0; n < POSITIONS; n++) begin
      table_bits[8*n +: 8] = gf_alpha_pow(n);
    end
    return table_bits;
  endfunction

  localparam logic [8*POSITIONS-1:0] LOCATORS = locator_table();

  logic [POSITIONS-1:0] remaining;
  logic [POSITIONS-1:0] prefix [PREFIX_LEVELS+1];
  logic [POSITIONS-1:0] lowest;
  logic [POSITIONS-1:0] hits [8];
  logic [7:0] locator_next;

  // mark positions with an erasure below them
  always_comb begin
    prefix[0] = {remaining[POSITIONS-2:0], 1'b0};
    for (int level = 0; level < PREFIX_LEVELS; level++) begin
      for (int n = 0; n < POSITIONS; n++) begin
        if (n >= (1 << level)) begin
          prefix[level+1][n] = prefix[level][n] | prefix[level][n-(1<<level)];
        end
        else begin
          prefix[level+1][n] = prefix[level][n];
        end
      end
    end
    lowest = remaining & ~prefix[PREFIX_LEVELS];
  end

  // select alpha^n of the lowest erasure
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      for (int n = 0; n < POSITIONS; n++) begin
        hits[r][n] = lowest[n] & LOCATORS[8*n+r];
      end
      locator_next[r] = |hits[r];
    end
  end

  // take one erasure a cycle
  always_ff @(posedge clk) begin
    if (load) begin
      remaining <= era_mask;
    end
    else begin
      remaining <= remaining & prefix[PREFIX_LEVELS];
    end
    locator_valid <= |remaining;
    locator <= locator_next;
  end

endmodule
