// Reed-Solomon reference model

package ecc_ref_pkg;

  class rs_model;

    // Codewords are 320-bit vectors with symbol n in bits [8n+7:8n]: check symbols 0..7, then
    // data bytes 0..31. The model keeps its own log tables and shares no code with the RTL.
    static int exp_table [512];
    static int log_table [256];
    static int generator [9];

    // build log tables and the generator polynomial
    static function void init();
      int value;
      value = 1;
      for (int i = 0; i < 255; i++) begin
        exp_table[i] = value;
        log_table[value] = i;
        value = value << 1;
        if ((value & 'h100) != 0) begin
          value = value ^ 'h11D;
        end
      end
      for (int i = 255; i < 512; i++) begin
        exp_table[i] = exp_table[i-255];
      end
      log_table[0] = 0;
      for (int i = 0; i < 9; i++) begin
        generator[i] = 0;
      end
      generator[0] = 1;
      for (int root = 0; root < 8; root++) begin
        for (int i = 8; i > 0; i--) begin
          generator[i] = generator[i-1] ^ mul(generator[i], exp_table[root]);
        end
        generator[0] = mul(generator[0], exp_table[root]);
      end
    endfunction

    static function int mul(int a, int b);
      if (a == 0 || b == 0) begin
        return 0;
      end
      return exp_table[log_table[a] + log_table[b]];
    endfunction

    static function int inv(int a);
      return exp_table[255 - log_table[a]];
    endfunction

    static function int alpha_pow(int exponent);
      int reduced;
      reduced = exponent % 255;
      if (reduced < 0) begin
        reduced += 255;
      end
      return exp_table[reduced];
    endfunction

    static function int symbol(logic [319:0] word, int n);
      return int'(word[8*n +: 8]);
    endfunction

    // check symbols by long division of d(x) x^8 by g(x)
    static function logic [63:0] encode(logic [255:0] data);
      int remainder [40];
      int quotient;
      logic [63:0] check;
      for (int n = 0; n < 40; n++) begin
        remainder[n] = 0;
      end
      for (int j = 0; j < 32; j++) begin
        remainder[8+j] = int'(data[8*j +: 8]);
      end
      for (int n = 39; n >= 8; n--) begin
        quotient = remainder[n];
        for (int i = 0; i <= 8; i++) begin
          remainder[n-8+i] ^= mul(quotient, generator[i]);
        end
      end
      for (int i = 0; i < 8; i++) begin
        check[8*i +: 8] = 8'(remainder[i]);
      end
      return check;
    endfunction

    // syndromes S_i = c(alpha^i) by Horner's rule
    static function logic [63:0] syndromes(logic [319:0] word);
      logic [63:0] syn;
      int sum;
      for (int i = 0; i < 8; i++) begin
        sum = 0;
        for (int n = 39; n >= 0; n--) begin
          sum = mul(sum, alpha_pow(i)) ^ symbol(word, n);
        end
        syn[8*i +: 8] = 8'(sum);
      end
      return syn;
    endfunction

    static function int evaluate(int poly [], int x);
      int sum;
      sum = 0;
      for (int i = poly.size() - 1; i >= 0; i--) begin
        sum = mul(sum, x) ^ poly[i];
      end
      return sum;
    endfunction

    // errors-and-erasures decoding with Forney syndromes and normalized Berlekamp-Massey
    // Returns 1 when a codeword within 2e + f <= 8 of the word was found, with the errata in errata.
    static function bit decode(logic [63:0] syn, logic [39:0] era_mask, output logic [319:0] errata);
      int s [8];
      int gamma_poly [];
      int forney [8];
      int lambda [];
      int previous [];
      int updated [];
      int psi [];
      int omega [];
      int derivative [];
      int erasures;
      int length;
      int shift;
      int last_discrepancy;
      int discrepancy;
      int roots;
      int x_inverse;
      int denominator;
      errata = '0;
      for (int i = 0; i < 8; i++) begin
        s[i] = int'(syn[8*i +: 8]);
      end
      erasures = $countones(era_mask);
      if (erasures > 8) begin
        return 0;
      end

      // erasure locator and Forney syndromes
      gamma_poly = new [9];
      foreach (gamma_poly[i]) begin
        gamma_poly[i] = 0;
      end
      gamma_poly[0] = 1;
      for (int n = 0; n < 40; n++) begin
        if (era_mask[n]) begin
          for (int i = 8; i > 0; i--) begin
            gamma_poly[i] ^= mul(gamma_poly[i-1], alpha_pow(n));
          end
        end
      end
      for (int i = 0; i < 8; i++) begin
        forney[i] = 0;
        for (int j = 0; j <= i; j++) begin
          forney[i] ^= mul(gamma_poly[j], s[i-j]);
        end
      end

      // Berlekamp-Massey on forney[erasures..7]
      lambda = new [9];
      previous = new [9];
      foreach (lambda[i]) begin
        lambda[i] = 0;
        previous[i] = 0;
      end
      lambda[0] = 1;
      previous[0] = 1;
      length = 0;
      shift = 1;
      last_discrepancy = 1;
      for (int r = 0; r < 8 - erasures; r++) begin
        discrepancy = 0;
        for (int i = 0; i <= length; i++) begin
          discrepancy ^= mul(lambda[i], forney[erasures + r - i]);
        end
        if (discrepancy == 0) begin
          shift++;
        end
        else begin
          updated = new [9] (lambda);
          for (int i = shift; i < 9; i++) begin
            updated[i] ^= mul(mul(discrepancy, inv(last_discrepancy)), previous[i-shift]);
          end
          if (2 * length <= r) begin
            previous = lambda;
            length = r + 1 - length;
            last_discrepancy = discrepancy;
            shift = 1;
          end
          else begin
            shift++;
          end
          lambda = updated;
        end
      end
      if (2 * length + erasures > 8) begin
        return 0;
      end

      // errata locator and evaluator
      psi = new [9];
      foreach (psi[i]) begin
        psi[i] = 0;
      end
      for (int i = 0; i <= length; i++) begin
        for (int j = 0; j <= erasures; j++) begin
          if (i + j < 9) begin
            psi[i+j] ^= mul(lambda[i], gamma_poly[j]);
          end
        end
      end
      omega = new [8];
      for (int i = 0; i < 8; i++) begin
        omega[i] = 0;
        for (int j = 0; j <= i; j++) begin
          omega[i] ^= mul(psi[j], s[i-j]);
        end
      end
      derivative = new [8];
      for (int i = 0; i < 8; i++) begin
        derivative[i] = ((i + 1) % 2 == 1) ? psi[i+1] : 0;
      end

      // Chien search and Forney values e = X Omega(X^-1) / Psi'(X^-1)
      roots = 0;
      for (int n = 0; n < 40; n++) begin
        x_inverse = alpha_pow(-n);
        if (evaluate(psi, x_inverse) == 0) begin
          roots++;
          denominator = evaluate(derivative, x_inverse);
          if (denominator == 0) begin
            return 0;
          end
          errata[8*n +: 8] = 8'(mul(alpha_pow(n), mul(evaluate(omega, x_inverse), inv(denominator))));
        end
      end
      if (roots != length + erasures) begin
        return 0;
      end

      // confirm the errata explain every syndrome
      if (syndromes(errata) != syn) begin
        return 0;
      end
      return 1;
    endfunction

  endclass

endpackage
