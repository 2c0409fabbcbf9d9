// Errata key-equation solver

module ibecc_corr_kes (
  input  logic        clk,
  input  logic        load,
  input  logic [63:0] syn,
  input  logic        iterate,
  input  logic        erasure_step,
  input  logic [7:0]  locator,
  output logic [71:0] locator_poly,
  output logic [63:0] evaluator,
  output logic        length_ok,
  output logic [3:0]  errata_count
);

  import ibecc_gf_pkg::*;

  // Cells 0..7 end with the evaluator and cells 8..16 with the errata locator. The locator
  // enters at cell 16 (x^16 above the syndromes), which keeps degree-8 products apart.
  localparam int CELLS = 17;

  logic [7:0] delta [CELLS];
  logic [7:0] theta [CELLS];
  logic [7:0] gamma;
  logic signed [4:0] order_gap;
  logic [3:0] error_count;
  logic [3:0] erasure_count;

  logic [7:0] delta_init [CELLS];
  logic [7:0] delta_next [CELLS];
  logic [7:0] theta_next [CELLS];
  logic [7:0] upper [CELLS];
  logic [7:0] scale;
  logic update;

  // place syndromes low and the unit locator on top
  always_comb begin
    for (int i = 0; i < CELLS; i++) begin
      delta_init[i] = 8'h00;
    end
    for (int i = 0; i < 8; i++) begin
      delta_init[i] = syn[8*i +: 8];
    end
    delta_init[CELLS-1] = 8'h01;
  end

  // choose erasure factor or discrepancy
  assign scale = erasure_step ? locator : delta[0];
  assign update = !erasure_step && (delta[0] != 8'h00) && !order_gap[4];

  // step every cell
  always_comb begin
    for (int i = 0; i < CELLS; i++) begin
      if (i < CELLS - 1) begin
        upper[i] = delta[i+1];
      end
      else begin
        upper[i] = 8'h00;
      end
      delta_next[i] = gf_mul(upper[i], gamma) ^ gf_mul(theta[i], scale);
      if (erasure_step) begin
        theta_next[i] = delta_next[i];
      end
      else if (update) begin
        theta_next[i] = upper[i];
      end
      else begin
        theta_next[i] = theta[i];
      end
    end
  end

  // register the array
  always_ff @(posedge clk) begin
    if (load) begin
      delta <= delta_init;
      theta <= delta_init;
      gamma <= 8'h01;
      order_gap <= 5'sd0;
      error_count <= 4'd0;
      erasure_count <= 4'd0;
    end
    else if (iterate) begin
      delta <= delta_next;
      theta <= theta_next;
      if (erasure_step) begin
        erasure_count <= erasure_count + 4'd1;
      end
      else if (update) begin
        gamma <= delta[0];
        order_gap <= ~order_gap;
        error_count <= error_count + 4'(order_gap) + 4'd1;
      end
      else begin
        order_gap <= order_gap + 5'sd1;
      end
    end
  end

  // read the result
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      locator_poly[8*i +: 8] = delta[8+i];
    end
    for (int i = 0; i < 8; i++) begin
      evaluator[8*i +: 8] = delta[i];
    end
  end

  assign length_ok = !order_gap[4];
  assign errata_count = erasure_count + error_count;

endmodule
