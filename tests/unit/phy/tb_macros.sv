// Memory wrapper testbench

module tb_macros;

  logic clk = 1'b0;
  int errors = 0;

  logic data_enable = 1'b0;
  logic data_write = 1'b0;
  logic [7:0] data_address = '0;
  logic [127:0] data_write_data = '0;
  logic [127:0] data_read_data;

  logic tag_enable = 1'b0;
  logic tag_write = 1'b0;
  logic [5:0] tag_address = '0;
  logic [27:0] tag_write_data = '0;
  logic [27:0] tag_read_data;

  logic wide_read_enable = 1'b0;
  logic [6:0] wide_read_address = '0;
  logic [63:0] wide_read_data;
  logic wide_write_enable = 1'b0;
  logic [6:0] wide_write_address = '0;
  logic [63:0] wide_write_data = '0;
  logic [63:0] wide_write_mask = '0;

  logic mask_read_enable = 1'b0;
  logic [5:0] mask_read_address = '0;
  logic [63:0] mask_read_data;
  logic mask_write_enable = 1'b0;
  logic [5:0] mask_write_address = '0;
  logic [63:0] mask_write_data = '0;
  logic [63:0] mask_write_mask = '0;

  logic [127:0] data_model [256];
  logic [27:0] tag_model [64];
  logic [63:0] wide_model [128];
  logic [63:0] mask_model [64];

  always #500 clk = ~clk;

  ibecc_ram_chk_data u_data (
    .clk(clk),
    .enable(data_enable),
    .write(data_write),
    .address(data_address),
    .write_data(data_write_data),
    .read_data(data_read_data)
  );

  ibecc_ram_chk_tag u_tag (
    .clk(clk),
    .enable(tag_enable),
    .write(tag_write),
    .address(tag_address),
    .write_data(tag_write_data),
    .read_data(tag_read_data)
  );

  ibecc_rf_wmb_data u_wide (
    .clk(clk),
    .read_enable(wide_read_enable),
    .read_address(wide_read_address),
    .read_data(wide_read_data),
    .write_enable(wide_write_enable),
    .write_address(wide_write_address),
    .write_data(wide_write_data),
    .write_mask(wide_write_mask)
  );

  ibecc_rf_wmb_mask u_mask (
    .clk(clk),
    .read_enable(mask_read_enable),
    .read_address(mask_read_address),
    .read_data(mask_read_data),
    .write_enable(mask_write_enable),
    .write_address(mask_write_address),
    .write_data(mask_write_data),
    .write_mask(mask_write_mask)
  );

  function automatic logic [127:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  task automatic check(input string what, input logic [127:0] actual, input logic [127:0] expected);
    if (actual !== expected) begin
      errors++;
      if (errors < 10) begin
        $display("  mismatch %s: read %h, expected %h", what, actual, expected);
      end
    end
  endtask

  // single-port RAMs
  task automatic test_single_port();
    logic [127:0] expected_data;
    logic [27:0] expected_tag;
    $display("single-port RAMs: fill, read back, read during write");
    for (int address = 0; address < 256; address++) begin
      @(negedge clk);
      data_enable = 1'b1;
      data_write = 1'b1;
      data_address = 8'(address);
      data_write_data = random_word();
      data_model[address] = data_write_data;
      tag_enable = address < 64;
      tag_write = 1'b1;
      tag_address = 6'(address);
      tag_write_data = 28'(random_word());
      if (address < 64) begin
        tag_model[address] = tag_write_data;
      end
    end
    for (int address = 0; address < 256; address++) begin
      @(negedge clk);
      data_enable = 1'b1;
      data_write = 1'b0;
      data_address = 8'(address);
      tag_enable = address < 64;
      tag_write = 1'b0;
      tag_address = 6'(address);
      @(negedge clk);
      data_enable = 1'b0;
      tag_enable = 1'b0;
      check("data read", data_read_data, data_model[address]);
      if (address < 64) begin
        check("tag read", 128'(tag_read_data), 128'(tag_model[address]));
      end
    end

    // hold the output while disabled
    expected_data = data_read_data;
    repeat (3) @(negedge clk);
    check("data hold", data_read_data, expected_data);

    for (int trial = 0; trial < 64; trial++) begin
      int address;
      address = $urandom_range(0, 63);
      @(negedge clk);
      data_enable = 1'b1;
      data_write = 1'b1;
      data_address = 8'(address);
      data_write_data = random_word();
      tag_enable = 1'b1;
      tag_write = 1'b1;
      tag_address = 6'(address);
      tag_write_data = 28'(random_word());
      expected_data = data_model[address];
      expected_tag = tag_model[address];
      data_model[address] = data_write_data;
      tag_model[address] = tag_write_data;
      @(negedge clk);
      data_enable = 1'b0;
      tag_enable = 1'b0;
      check("data read during write", data_read_data, expected_data);
      check("tag read during write", 128'(tag_read_data), 128'(expected_tag));
    end
  endtask

  // two-port register files
  task automatic test_two_port();
    $display("register files: full writes, masked writes, read during write");
    for (int address = 0; address < 128; address++) begin
      @(negedge clk);
      wide_write_enable = 1'b1;
      wide_write_address = 7'(address);
      wide_write_data = 64'(random_word());
      wide_write_mask = '1;
      wide_model[address] = wide_write_data;
      mask_write_enable = address < 64;
      mask_write_address = 6'(address);
      mask_write_data = 64'(random_word());
      mask_write_mask = '1;
      if (address < 64) begin
        mask_model[address] = mask_write_data;
      end
    end
    @(negedge clk);
    wide_write_enable = 1'b0;
    mask_write_enable = 1'b0;

    for (int trial = 0; trial < 1000; trial++) begin
      int read_address;
      int write_address;
      logic [63:0] expected_wide;
      logic [63:0] expected_mask;
      read_address = $urandom_range(0, 127);
      write_address = (trial % 4 == 0) ? read_address : $urandom_range(0, 127);
      @(negedge clk);
      wide_read_enable = 1'b1;
      wide_read_address = 7'(read_address);
      wide_write_enable = 1'b1;
      wide_write_address = 7'(write_address);
      wide_write_data = 64'(random_word());
      wide_write_mask = 64'(random_word());
      mask_read_enable = 1'b1;
      mask_read_address = 6'(read_address);
      mask_write_enable = 1'b1;
      mask_write_address = 6'(write_address);
      mask_write_data = 64'(random_word());
      mask_write_mask = 64'(random_word());
      expected_wide = wide_model[read_address];
      expected_mask = mask_model[read_address % 64];
      wide_model[write_address] = (wide_model[write_address] & ~wide_write_mask) | (wide_write_data & wide_write_mask);
      mask_model[write_address % 64] = (mask_model[write_address % 64] & ~mask_write_mask)
                                     | (mask_write_data & mask_write_mask);
      @(negedge clk);
      wide_read_enable = 1'b0;
      wide_write_enable = 1'b0;
      mask_read_enable = 1'b0;
      mask_write_enable = 1'b0;
      check("wide read", 128'(wide_read_data), 128'(expected_wide));
      check("mask read", 128'(mask_read_data), 128'(expected_mask));
    end

    for (int address = 0; address < 128; address++) begin
      @(negedge clk);
      wide_read_enable = 1'b1;
      wide_read_address = 7'(address);
      mask_read_enable = 1'b1;
      mask_read_address = 6'(address);
      @(negedge clk);
      wide_read_enable = 1'b0;
      mask_read_enable = 1'b0;
      check("wide final read", 128'(wide_read_data), 128'(wide_model[address]));
      check("mask final read", 128'(mask_read_data), 128'(mask_model[address % 64]));
    end
  endtask

  initial begin
    test_single_port();
    test_two_port();
    if (errors == 0) begin
      $display("PASS tb_macros");
    end else begin
      $display("FAIL tb_macros: %0d mismatches", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
