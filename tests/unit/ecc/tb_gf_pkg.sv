// Field arithmetic package testbench

module tb_gf_pkg;

  import ecc_ref_pkg::*;

  int errors_seen;

  initial begin
    logic [7:0] product;
    logic [7:0] inverse;
    logic [63:0] matrix;
    errors_seen = 0;
    rs_model::init();
    $display("tb_gf_pkg: every product, inverse and constant matrix");

    // compare every product with the log tables
    for (int a = 0; a < 256; a++) begin
      for (int b = 0; b < 256; b++) begin
        product = ibecc_gf_pkg::gf_mul(8'(a), 8'(b));
        if (int'(product) != rs_model::mul(a, b)) begin
          $display("FAIL gf_mul(%02h, %02h) = %02h, expected %02h", a, b, product, rs_model::mul(a, b));
          errors_seen++;
        end
      end
    end
    $display("  65536 products checked");

    // check both inverses and the power function
    for (int a = 1; a < 256; a++) begin
      inverse = ibecc_gf_pkg::gf_inverse(8'(a));
      if (int'(inverse) != rs_model::inv(a) || ibecc_gf_pkg::gf_inv(8'(a)) != inverse) begin
        $display("FAIL inverse of %02h = %02h, expected %02h", a, inverse, rs_model::inv(a));
        errors_seen++;
      end
    end
    if (ibecc_gf_pkg::gf_inverse(8'h00) != 8'h00) begin
      $display("FAIL inverse of zero is not zero");
      errors_seen++;
    end
    for (int e = -300; e < 600; e++) begin
      if (int'(ibecc_gf_pkg::gf_alpha_pow(e)) != rs_model::alpha_pow(e)) begin
        $display("FAIL alpha^%0d", e);
        errors_seen++;
      end
    end
    $display("  255 inverses and 900 powers checked");

    // apply every constant matrix to every element
    for (int c = 0; c < 256; c++) begin
      matrix = ibecc_gf_pkg::gf_mul_matrix(8'(c));
      for (int x = 0; x < 256; x++) begin
        if (int'(ibecc_gf_pkg::gf_apply(matrix, 8'(x))) != rs_model::mul(c, x)) begin
          $display("FAIL matrix of %02h applied to %02h", c, x);
          errors_seen++;
        end
      end
    end
    $display("  256 constant matrices checked");

    if (errors_seen == 0) begin
      $display("PASS tb_gf_pkg: 65536 products, 255 inverses, 900 powers, 256 matrices");
    end
    else begin
      $display("FAIL tb_gf_pkg: %0d errors", errors_seen);
      $fatal(1, "testbench failed");
    end
    $finish;
  end

endmodule
