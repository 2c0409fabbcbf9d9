// Errors-and-erasures correction unit

module ibecc_corr_unit #(
  parameter int TAGW = 8
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            start,
  output logic            ready,
  input  logic [63:0]     syn,
  input  logic [39:0]     era_mask,
  input  logic [TAGW-1:0] tag_in,
  output logic            done,
  output logic [TAGW-1:0] tag_out,
  output logic            uncorrectable,
  output logic [255:0]    err
);

  // Step 0 picks the first erasure, steps 1..8 run the solver and step 9 hands the result
  // to the search. The solver takes the next word in step 9 while the search of the
  // previous word runs on, so a word starts every ten cycles and ends 22 cycles after start.
  localparam logic [3:0] LAST_SOLVE_STEP = 4'd8;
  localparam logic [3:0] HANDOFF_STEP = 4'd9;

  logic solving;
  logic [3:0] solve_step;
  logic accept;
  logic iterate;
  logic handoff;
  logic [TAGW-1:0] solve_tag;

  logic locator_valid;
  logic [7:0] locator;
  logic [71:0] locator_poly;
  logic [63:0] evaluator;
  logic length_ok;
  logic [3:0] errata_count;

  // accept a word when the solver is free
  assign ready = !solving || solve_step == HANDOFF_STEP;
  assign accept = start && ready;
  assign iterate = solving && solve_step != 4'd0 && solve_step <= LAST_SOLVE_STEP;
  assign handoff = solving && solve_step == HANDOFF_STEP;

  // count solver steps
  always_ff @(posedge clk) begin
    if (rst) begin
      solving <= 1'b0;
      solve_step <= 4'd0;
    end
    else if (accept) begin
      solving <= 1'b1;
      solve_step <= 4'd0;
    end
    else if (solving) begin
      solving <= solve_step != HANDOFF_STEP;
      solve_step <= solve_step + 4'd1;
    end
  end

  // hold the tag while solving
  always_ff @(posedge clk) begin
    if (accept) begin
      solve_tag <= tag_in;
    end
  end

  // feed erasure locators
  ibecc_corr_erasure_select u_erasure_select (
    .clk           (clk),
    .load          (accept),
    .era_mask      (era_mask),
    .locator_valid (locator_valid),
    .locator       (locator)
  );

  // solve for locator and evaluator
  ibecc_corr_kes u_kes (
    .clk           (clk),
    .load          (accept),
    .syn           (syn),
    .iterate       (iterate),
    .erasure_step  (locator_valid),
    .locator       (locator),
    .locator_poly  (locator_poly),
    .evaluator     (evaluator),
    .length_ok     (length_ok),
    .errata_count  (errata_count)
  );

  // search roots and compute values
  // A locator still pending at handoff is a ninth erasure.
  ibecc_corr_chien #(
    .TAGW          (TAGW)
  ) u_chien (
    .clk           (clk),
    .rst           (rst),
    .search_start  (handoff),
    .locator_poly  (locator_poly),
    .evaluator     (evaluator),
    .errata_count  (errata_count),
    .decode_fail   (locator_valid || !length_ok),
    .tag_in        (solve_tag),
    .done          (done),
    .tag_out       (tag_out),
    .uncorrectable (uncorrectable),
    .err           (err)
  );

endmodule
