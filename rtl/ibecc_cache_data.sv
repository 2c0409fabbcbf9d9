// Check-line cache data macros

module ibecc_cache_data (
  input  logic clk,
  input  logic rst,
  // check-word read of the return side
  input  logic cw_rd_req,
  input  logic [5:0] cw_rd_set,
  input  logic [1:0] cw_rd_way,
  input  logic [1:0] cw_rd_word,
  output logic [127:0] cw_rd_data,
  // fill write of the return side
  input  logic fill_wr_valid,
  input  logic fill_wr_half,
  input  logic [5:0] fill_wr_set,
  input  logic [1:0] fill_wr_way,
  input  logic [255:0] fill_wr_data,
  input  logic [1:0] fill_skip,
  // check-word write of the encoder
  input  logic op_write_valid,
  input  logic [1:0] op_write_word,
  input  logic [7:0] op_write_row,
  input  logic [127:0] op_write_data,
  output logic op_write_grant,
  // write-back reads
  input  logic [3:0] wb_read_valid,
  input  logic [7:0] wb_read_row,
  input  logic op_ready,
  output logic [3:0] wb_read_grant,
  output logic [3:0][127:0] word_read_data
);

  logic [3:0] return_read;
  logic [3:0] return_write;
  logic [3:0] return_busy;
  logic [3:0] op_here;
  logic [3:0] op_grant;
  logic [3:0] wb_read_open;
  logic [3:0] macro_enable;
  logic [3:0] macro_write;
  logic [3:0][7:0] macro_address;
  logic [3:0][127:0] macro_write_data;
  logic [1:0] cw_word_q;

  // Macro w holds word w of every line at row {set, way}. The return side always wins. Write-back reads wait
  // while any check word is ready to be written, so a READ held for its check word waits only for older check
  // words and the return side. No check-word write targets a victim's rows, so the words fetched later are the
  // same.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      return_read[w] = cw_rd_req & (cw_rd_word == 2'(w));
      return_write[w] = fill_wr_valid & (fill_wr_half == w[1]);
      return_busy[w] = return_read[w] | return_write[w];
      op_here[w] = op_write_valid & (op_write_word == 2'(w));
      wb_read_open[w] = wb_read_valid[w] & ~op_ready;
      wb_read_grant[w] = wb_read_open[w] & ~return_busy[w];
      op_grant[w] = op_here[w] & ~return_busy[w] & ~wb_read_open[w];
      macro_enable[w] = return_read[w] | (return_write[w] & ~fill_skip[w % 2]) | op_grant[w] | wb_read_grant[w];
      macro_write[w] = return_write[w] | op_grant[w];
      if (return_write[w]) begin
        macro_address[w] = {fill_wr_set, fill_wr_way};
        macro_write_data[w] = fill_wr_data[128*(w % 2) +: 128];
      end else if (return_read[w]) begin
        macro_address[w] = {cw_rd_set, cw_rd_way};
        macro_write_data[w] = op_write_data;
      end else if (wb_read_open[w]) begin
        macro_address[w] = wb_read_row;
        macro_write_data[w] = op_write_data;
      end else begin
        macro_address[w] = op_write_row;
        macro_write_data[w] = op_write_data;
      end
    end
  end

  assign op_write_grant = |op_grant;

  for (genvar w = 0; w < 4; w++) begin : g_word
    ibecc_ram_chk_data u_ram (
      .clk(clk),
      .enable(macro_enable[w]),
      .write(macro_write[w]),
      .address(macro_address[w]),
      .write_data(macro_write_data[w]),
      .read_data(word_read_data[w])
    );
  end

  // return the check word the cycle after its read
  always_ff @(posedge clk) begin
    if (rst) begin
      cw_word_q <= '0;
    end else if (cw_rd_req) begin
      cw_word_q <= cw_rd_word;
    end
  end

  assign cw_rd_data = word_read_data[cw_word_q];

endmodule
