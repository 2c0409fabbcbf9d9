// Write-data queue testbench

module tb_wr_queue;

  localparam int CORE_PERIOD = 1000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic push_valid = 1'b0;
  logic [255:0] push_data [2];
  logic [1:0] push_mask [2];
  logic [3:0] free_count [2];
  logic accepted [2];
  logic [3:0] write_lat = 4'd8;
  logic phy_wvalid [2];
  logic [127:0] phy_wdata [2];
  logic [15:0] phy_wdmi [2];

  int errors = 0;
  longint cycle = 0;
  bit traffic_enable = 1'b0;
  bit checks_enable = 1'b0;
  int ready_percent = 60;

  // slot being offered
  bit offer_active = 1'b0;
  int offer_slot = 0;
  longint offer_cycle;
  longint next_offer_cycle = 0;
  bit channel_done [2];
  longint last_accept [2];
  longint last_push_cycle = -1;
  int slots_sent = 0;
  int slots_driven [2];

  // slot contents and schedules
  logic [255:0] slot_data [2][int];
  logic [1:0] slot_mask [2][int];
  int push_slot_queue [$];
  longint push_cycle_queue [$];
  int pushed_not_done = 0;

  // expected pins and free counts by cycle
  logic [127:0] expected_data [2][longint];
  logic [15:0] expected_dmi [2][longint];
  int pushes_before [2];
  longint drain_cycles [2][$];

  always #(CORE_PERIOD / 2) clk = ~clk;

  for (genvar channel = 0; channel < 2; channel++) begin : queue
    ibecc_wr_queue u_dut (
      .clk(clk),
      .rst(rst),
      .push_valid(push_valid),
      .push_data(push_data[channel]),
      .push_mask(push_mask[channel]),
      .free_count(free_count[channel]),
      .accepted(accepted[channel]),
      .write_lat(write_lat),
      .phy_wvalid(phy_wvalid[channel]),
      .phy_wdata(phy_wdata[channel]),
      .phy_wdmi(phy_wdmi[channel]),
      .test_en(1'b0)
    );
  end

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("  error in cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic int min_free();
    return (free_count[0] < free_count[1]) ? int'(free_count[0]) : int'(free_count[1]);
  endfunction

  // Drive the inputs of cycle c and check its outputs, half a cycle before the edge that samples them.
  always @(negedge clk) begin
    cycle++;
    push_valid = 1'b0;
    accepted[0] = 1'b0;
    accepted[1] = 1'b0;

    if (checks_enable) begin
      for (int channel = 0; channel < 2; channel++) begin
        int expected_free;
        if (expected_data[channel].exists(cycle)) begin
          if (phy_wvalid[channel] !== 1'b1 || phy_wdata[channel] !== expected_data[channel][cycle]
              || phy_wdmi[channel] !== expected_dmi[channel][cycle]) begin
            fail($sformatf("channel %0d drives valid %b data %h dmi %h, expected data %h dmi %h", channel,
                           phy_wvalid[channel], phy_wdata[channel], phy_wdmi[channel],
                           expected_data[channel][cycle], expected_dmi[channel][cycle]));
          end
          expected_data[channel].delete(cycle);
        end else if (phy_wvalid[channel] !== 1'b0 || phy_wdata[channel] !== '0 || phy_wdmi[channel] !== '0) begin
          fail($sformatf("channel %0d not idle: valid %b data %h dmi %h", channel, phy_wvalid[channel],
                         phy_wdata[channel], phy_wdmi[channel]));
        end
        while (drain_cycles[channel].size() > 0 && drain_cycles[channel][0] <= cycle) begin
          void'(drain_cycles[channel].pop_front());
          slots_driven[channel]++;
        end
        expected_free = 8 - pushes_before[channel] + slots_driven[channel];
        if (free_count[channel] !== 4'(expected_free)) begin
          fail($sformatf("channel %0d free_count %0d, expected %0d", channel, free_count[channel], expected_free));
        end
      end
    end

    // offer a slot when both queues have room for it
    if (traffic_enable && !offer_active && cycle >= next_offer_cycle && min_free() - pushed_not_done >= 1) begin
      longint push_at;
      offer_active = 1'b1;
      offer_cycle = cycle;
      channel_done[0] = 1'b0;
      channel_done[1] = 1'b0;
      for (int channel = 0; channel < 2; channel++) begin
        slot_data[channel][offer_slot] = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
                                          $urandom(), $urandom()};
        slot_mask[channel][offer_slot] = ($urandom_range(0, 3) == 0) ? 2'($urandom()) : 2'b00;
      end
      push_at = cycle + $urandom_range(0, 4);
      if (push_at <= last_push_cycle) begin
        push_at = last_push_cycle + 1;
      end
      last_push_cycle = push_at;
      push_slot_queue.push_back(offer_slot);
      push_cycle_queue.push_back(push_at);
      pushed_not_done++;
    end

    // accept on each channel, never in the cycle after its last acceptance
    if (offer_active) begin
      for (int channel = 0; channel < 2; channel++) begin
        if (!channel_done[channel] && cycle > last_accept[channel] + 1 && $urandom_range(1, 100) <= ready_percent) begin
          longint first;
          accepted[channel] = 1'b1;
          channel_done[channel] = 1'b1;
          last_accept[channel] = cycle;
          first = cycle + longint'(write_lat);
          expected_data[channel][first] = slot_data[channel][offer_slot][127:0];
          expected_dmi[channel][first] = {16{slot_mask[channel][offer_slot][0]}};
          expected_data[channel][first + 1] = slot_data[channel][offer_slot][255:128];
          expected_dmi[channel][first + 1] = {16{slot_mask[channel][offer_slot][1]}};
          drain_cycles[channel].push_back(first + 1);
        end
      end
      if (channel_done[0] && channel_done[1]) begin
        offer_active = 1'b0;
        next_offer_cycle = (offer_cycle + 2 > cycle + 1) ? offer_cycle + 2 : cycle + 1;
        offer_slot++;
        slots_sent++;
      end
    end

    // push at the scheduled cycle
    if (push_cycle_queue.size() > 0 && push_cycle_queue[0] == cycle) begin
      int slot;
      slot = push_slot_queue.pop_front();
      void'(push_cycle_queue.pop_front());
      if (min_free() == 0) begin
        fail("push into a full queue");
      end
      push_valid = 1'b1;
      for (int channel = 0; channel < 2; channel++) begin
        push_data[channel] = slot_data[channel][slot];
        push_mask[channel] = slot_mask[channel][slot];
        pushes_before[channel]++;
      end
      pushed_not_done--;
    end else begin
      push_data[0] = {8{$urandom()}};
      push_data[1] = {8{$urandom()}};
    end
  end

  // Change the push inputs just after each edge, as the issue side's flops do, so that a gated storage clock
  // arriving after the flop updates would load the wrong data.
  always @(posedge clk) begin
    push_valid <= 1'($urandom());
    for (int channel = 0; channel < 2; channel++) begin
      push_data[channel] <= {8{$urandom()}};
      push_mask[channel] <= 2'($urandom());
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic clear_model();
    offer_active = 1'b0;
    push_slot_queue.delete();
    push_cycle_queue.delete();
    pushed_not_done = 0;
    last_push_cycle = -1;
    for (int channel = 0; channel < 2; channel++) begin
      expected_data[channel].delete();
      expected_dmi[channel].delete();
      drain_cycles[channel].delete();
      pushes_before[channel] = 0;
      slots_driven[channel] = 0;
      last_accept[channel] = -10;
    end
  endtask

  task automatic drain_and_check(input string what, input int slots_before);
    traffic_enable = 1'b0;
    while (offer_active || push_cycle_queue.size() != 0) begin
      @(posedge clk);
    end
    cycles(20);
    if (expected_data[0].size() != 0 || expected_data[1].size() != 0) begin
      fail($sformatf("%s: half-lines never driven", what));
    end
    $display("  %s: %0d slots, every half-line at its cycle", what, slots_sent - slots_before);
  endtask

  initial begin
    accepted[0] = 1'b0;
    accepted[1] = 1'b0;
    push_data[0] = '0;
    push_data[1] = '0;
    push_mask[0] = '0;
    push_mask[1] = '0;
    clear_model();

    // each legal write latency
    $display("write latency sweep, independent channel acceptance");
    for (int latency = 6; latency <= 12; latency++) begin
      int slots_before;
      @(negedge clk);
      rst = 1'b1;
      write_lat = 4'(latency);
      clear_model();
      cycles(3);
      @(negedge clk);
      rst = 1'b0;
      checks_enable = 1'b1;
      slots_before = slots_sent;
      ready_percent = (latency % 2 == 0) ? 100 : 45;
      traffic_enable = 1'b1;
      cycles(1500);
      drain_and_check($sformatf("write_lat %0d, ready %0d%%", latency, ready_percent), slots_before);
    end

    // reset in mid-traffic, acceptance in the first cycle after it
    $display("rst in mid-traffic");
    for (int trial = 0; trial < 4; trial++) begin
      int slots_before;
      write_lat = (trial % 2 == 0) ? 4'd12 : 4'd6;
      ready_percent = 70;
      traffic_enable = 1'b1;
      cycles($urandom_range(30, 90));
      @(posedge clk);
      #1;
      traffic_enable = 1'b0;
      rst = 1'b1;
      checks_enable = 1'b0;
      clear_model();
      @(negedge clk);
      @(negedge clk);
      if (phy_wvalid[0] !== 1'b0 || phy_wvalid[1] !== 1'b0 || free_count[0] !== 4'd8 || free_count[1] !== 4'd8) begin
        fail("queues not idle in reset");
      end
      cycles(trial + 1);
      #1;
      rst = 1'b0;
      checks_enable = 1'b1;
      slots_before = slots_sent;
      ready_percent = 100;
      traffic_enable = 1'b1;
      cycles(300);
      drain_and_check($sformatf("after reset %0d, write_lat %0d", trial, write_lat), slots_before);
    end

    if (errors == 0) begin
      $display("PASS tb_wr_queue");
    end else begin
      $display("FAIL tb_wr_queue: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
