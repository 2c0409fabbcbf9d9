// GF(2^8) arithmetic

package ibecc_gf_pkg;

  // field x^8+x^4+x^3+x^2+1, primitive element alpha = 2
  localparam logic [7:0] FIELD_POLY_LOW = 8'h1D;
  localparam logic [7:0] ALPHA = 8'h02;
  localparam int FIELD_ORDER = 255;

  // multiply by alpha
  function automatic logic [7:0] gf_times_alpha(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (FIELD_POLY_LOW & {8{value[7]}});
  endfunction

  // multiply two elements
  // The shifted copies of a form the reduction network and b gates them, so pass the later
  // arriving operand as b. Each product bit is one balanced XOR of eight terms.
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] shifted [8];
    logic [7:0] terms;
    logic [7:0] product;
    shifted[0] = a;
    for (int k = 1; k < 8; k++) begin
      shifted[k] = gf_times_alpha(shifted[k-1]);
    end
    for (int r = 0; r < 8; r++) begin
      for (int k = 0; k < 8; k++) begin
        terms[k] = shifted[k][r] & b[k];
      end
      product[r] = ^terms;
    end
    return product;
  endfunction

  // raise an element to a non-negative power
  function automatic logic [7:0] gf_pow(input logic [7:0] base, input int exponent);
    logic [7:0] result;
    logic [7:0] square;
    int remaining;
    result = 8'h01;
    square = base;
    remaining = exponent;
    while (remaining > 0) begin
      if (remaining % 2 == 1) begin
        result = gf_mul(result, square);
      end
      square = gf_mul(square, square);
      remaining = remaining / 2;
    end
    return result;
  endfunction

  // alpha to any integer power, negative ones included
  function automatic logic [7:0] gf_alpha_pow(input int exponent);
    int reduced;
    reduced = exponent % FIELD_ORDER;
    if (reduced < 0) begin
      reduced = reduced + FIELD_ORDER;
    end
    return gf_pow(ALPHA, reduced);
  endfunction

  // multiplicative inverse, zero maps to zero
  function automatic logic [7:0] gf_inv(input logic [7:0] value);
    return gf_pow(value, FIELD_ORDER - 1);
  endfunction

  // bit matrix of multiplication by a constant
  // Row r sits in bits [8r+7:8r] and holds bit r of the product of the constant with each basis bit.
  function automatic logic [63:0] gf_mul_matrix(input logic [7:0] constant);
    logic [63:0] matrix;
    logic [7:0] column;
    column = constant;
    for (int b = 0; b < 8; b++) begin
      for (int r = 0; r < 8; r++) begin
        matrix[8*r+b] = column[r];
      end
      column = gf_times_alpha(column);
    end
    return matrix;
  endfunction

  // apply a constant multiplier matrix
  function automatic logic [7:0] gf_apply(input logic [63:0] matrix, input logic [7:0] value);
    logic [7:0] product;
    for (int r = 0; r < 8; r++) begin
      product[r] = ^(matrix[8*r +: 8] & value);
    end
    return product;
  endfunction

  // GF(16) with y^4+y+1, the subfield of the composite inverse
  function automatic logic [3:0] gf16_mul(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] shifted [4];
    logic [3:0] terms;
    logic [3:0] product;
    shifted[0] = a;
    for (int k = 1; k < 4; k++) begin
      shifted[k] = {shifted[k-1][2:0], 1'b0} ^ (4'h3 & {4{shifted[k-1][3]}});
    end
    for (int r = 0; r < 4; r++) begin
      for (int k = 0; k < 4; k++) begin
        terms[k] = shifted[k][r] & b[k];
      end
      product[r] = ^terms;
    end
    return product;
  endfunction

  // one bit of the GF(16) inverse for every element
  function automatic logic [15:0] gf16_inverse_column(input int bit_index);
    logic [15:0] column;
    for (int x = 0; x < 16; x++) begin
      column[x] = 1'b0;
      for (int y = 1; y < 16; y++) begin
        if (gf16_mul(4'(x), 4'(y)) == 4'h1) begin
          column[x] = 1'((y >> bit_index) & 1);
        end
      end
    end
    return column;
  endfunction

  // z^2+z+lambda irreducible over GF(16)
  function automatic logic [3:0] tower_lambda();
    logic has_root;
    for (int candidate = 1; candidate < 16; candidate++) begin
      has_root = 1'b0;
      for (int z = 0; z < 16; z++) begin
        if ((gf16_mul(4'(z), 4'(z)) ^ 4'(z) ^ 4'(candidate)) == 4'h0) begin
          has_root = 1'b1;
        end
      end
      if (!has_root) begin
        return 4'(candidate);
      end
    end
    return 4'h0;
  endfunction

  localparam logic [3:0] TOWER_LAMBDA = tower_lambda();
  localparam logic [15:0] GF16_INVERSE [4] = '{gf16_inverse_column(0), gf16_inverse_column(1),
                                               gf16_inverse_column(2), gf16_inverse_column(3)};

  // multiply in GF((2^4)^2), high nibble times z plus low nibble
  function automatic logic [7:0] tower_mul(input logic [7:0] a, input logic [7:0] b);
    logic [3:0] high_product;
    logic [3:0] high;
    logic [3:0] low;
    high_product = gf16_mul(a[7:4], b[7:4]);
    high = high_product ^ gf16_mul(a[7:4], b[3:0]) ^ gf16_mul(a[3:0], b[7:4]);
    low = gf16_mul(high_product, TOWER_LAMBDA) ^ gf16_mul(a[3:0], b[3:0]);
    return {high, low};
  endfunction

  // root of x^8+x^4+x^3+x^2+1 in the composite field, the image of alpha
  function automatic logic [7:0] tower_alpha();
    logic [7:0] square;
    logic [7:0] fourth;
    for (int candidate = 2; candidate < 256; candidate++) begin
      square = tower_mul(8'(candidate), 8'(candidate));
      fourth = tower_mul(square, square);
      if ((tower_mul(fourth, fourth) ^ fourth ^ tower_mul(square, 8'(candidate)) ^ square ^ 8'h01) == 8'h00) begin
        return 8'(candidate);
      end
    end
    return 8'h00;
  endfunction

  // basis change into the composite field
  function automatic logic [63:0] tower_map_matrix();
    logic [7:0] root;
    logic [7:0] power;
    logic [63:0] matrix;
    root = tower_alpha();
    power = 8'h01;
    for (int b = 0; b < 8; b++) begin
      for (int r = 0; r < 8; r++) begin
        matrix[8*r+b] = power[r];
      end
      power = tower_mul(power, root);
    end
    return matrix;
  endfunction

  localparam logic [63:0] TOWER_MAP = tower_map_matrix();

  // basis change back, found column by column
  function automatic logic [63:0] tower_unmap_matrix();
    logic [63:0] forward;
    logic [63:0] matrix;
    forward = TOWER_MAP;
    for (int b = 0; b < 8; b++) begin
      for (int x = 0; x < 256; x++) begin
        if (gf_apply(forward, 8'(x)) == (8'h01 << b)) begin
          for (int r = 0; r < 8; r++) begin
            matrix[8*r+b] = x[r];
          end
        end
      end
    end
    return matrix;
  endfunction

  localparam logic [63:0] TOWER_UNMAP = tower_unmap_matrix();

  // compose two constant matrices, inner applied first
  function automatic logic [63:0] gf_matrix_product(input logic [63:0] outer, input logic [63:0] inner);
    logic [63:0] matrix;
    logic [7:0] column;
    for (int b = 0; b < 8; b++) begin
      for (int r = 0; r < 8; r++) begin
        column[r] = inner[8*r+b];
      end
      column = gf_apply(outer, column);
      for (int r = 0; r < 8; r++) begin
        matrix[8*r+b] = column[r];
      end
    end
    return matrix;
  endfunction

  // inverse of an element given in the composite basis, result in the standard basis
  // Callers that form the operand from constant matrices fold TOWER_MAP into them.
  function automatic logic [7:0] gf_tower_inverse(input logic [7:0] mapped);
    logic [3:0] norm;
    logic [3:0] norm_inverse;
    logic [7:0] inverse;
    norm = gf16_mul(gf16_mul(mapped[7:4], mapped[7:4]), TOWER_LAMBDA)
           ^ gf16_mul(mapped[7:4], mapped[3:0])
           ^ gf16_mul(mapped[3:0], mapped[3:0]);
    for (int r = 0; r < 4; r++) begin
      norm_inverse[r] = GF16_INVERSE[r][norm];
    end
    inverse = {gf16_mul(mapped[7:4], norm_inverse), gf16_mul(mapped[7:4] ^ mapped[3:0], norm_inverse)};
    return gf_apply(TOWER_UNMAP, inverse);
  endfunction

  // inverse through the composite field, zero maps to zero
  // It takes less than half the cells of gf_inverse_lookup and about twice its delay.
  function automatic logic [7:0] gf_inverse(input logic [7:0] value);
    return gf_tower_inverse(gf_apply(TOWER_MAP, value));
  endfunction

  // inverse table, entry x in bits [8x+7:8x], built by walking the powers of alpha
  function automatic logic [2047:0] gf_inverse_table();
    logic [2047:0] table_bits;
    logic [7:0] power [FIELD_ORDER];
    power[0] = 8'h01;
    for (int k = 1; k < FIELD_ORDER; k++) begin
      power[k] = gf_times_alpha(power[k-1]);
    end
    table_bits[7:0] = 8'h00;
    for (int k = 0; k < FIELD_ORDER; k++) begin
      table_bits[8*power[k] +: 8] = power[(FIELD_ORDER - k) % FIELD_ORDER];
    end
    return table_bits;
  endfunction

  localparam logic [2047:0] INVERSE_TABLE = gf_inverse_table();

  // inverse by table lookup, for paths that need the speed
  function automatic logic [7:0] gf_inverse_lookup(input logic [7:0] value);
    return INVERSE_TABLE[8*value +: 8];
  endfunction

endpackage
