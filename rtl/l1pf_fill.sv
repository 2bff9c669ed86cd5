// L2 fill port with its skid buffer, ID lookup, stale-fill drop and the line write schedule.
module l1pf_fill (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         test_enable,
  input  logic         sweep_busy,

  // L2 fill port
  input  logic         l2_fill_valid,
  output logic         l2_fill_ready,
  input  logic [4:0]   l2_fill_id,
  input  logic         l2_fill_beat,
  input  logic [255:0] l2_fill_data,

  // ID table
  output logic [4:0]   lookup_id,
  input  logic         lookup_busy,
  input  logic [6:0]   lookup_index,
  output logic         free_valid,
  output logic [4:0]   free_id,

  // stream table
  output logic [6:0]   fill_index,
  output logic [4:0]   fill_id,
  input  logic         fill_holds,
  output logic         fill_complete,
  input  logic         fill_written,    // for the beat-1 write of the last cycle

  // line store
  output logic [255:0] beat_data,
  output logic         load_beat0,
  output logic         load_beat1,
  output logic         write_beat0,
  output logic         write_beat1,
  output logic [6:0]   write_index,

  output logic         event_fill_drop
);

  // PHASE
  logic phase_odd;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      phase_odd <= 1'b0;
    end else begin
      phase_odd <= ~phase_odd;
    end
  end

  // F0 INPUT REGISTER
  // The input register loads in every cycle with l2_fill_ready high. A beat that is not taken stays in it
  // while the ready is low, and moves to the skid register only when a new beat may overwrite it.
  logic         input_clk;
  logic         input_valid;
  logic [4:0]   input_id;
  logic         input_beat;
  logic [255:0] input_data;
  logic         input_live;                    // input register holds a beat not yet passed on
  logic         input_beat_valid;

  l1pf_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (l2_fill_ready),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_valid <= l2_fill_valid;
    input_id    <= l2_fill_id;
    input_beat  <= l2_fill_beat;
    input_data  <= l2_fill_data;
  end

  assign input_beat_valid = input_live & input_valid;

  // F0 SKID REGISTER
  // The ready is registered, so it assumes a beat arrives whenever it is high. It falls only when the skid
  // register and the input register could both be full, which costs one transfer slot for each stall.
  logic         skid_valid;
  logic [4:0]   skid_id;
  logic         skid_beat;
  logic [255:0] skid_data;
  logic         skid_clk;
  logic         skid_load;
  logic         skid_next;
  logic         input_left;
  logic         take;

  assign input_left = input_beat_valid & (skid_valid | ~take);
  assign skid_load  = l2_fill_ready & input_left;
  assign skid_next  = (skid_valid & ~take) | skid_load;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      skid_valid    <= 1'b0;
      input_live    <= 1'b0;
      l2_fill_ready <= 1'b0;
    end else begin
      skid_valid    <= skid_next;
      input_live    <= l2_fill_ready | input_left;
      l2_fill_ready <= ~sweep_busy & ~(skid_next & (l2_fill_ready | input_left));
    end
  end

  l1pf_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_id   <= input_id;
    skid_beat <= input_beat;
    skid_data <= input_data;
  end

  // F1 ID LOOKUP
  // Beat 0 waits for a free beat-0 register and beat 1 for a free beat-1 register. A beat 1 whose beat 0
  // is not held (its beat 0 came before a core reset) is dropped at once.
  logic       source_valid;
  logic [4:0] source_id;
  logic       source_beat;
  logic       write0_now;
  logic       write1_now;
  logic       pair;
  logic       first_take;
  logic       second_take;
  logic       lone_take;

  logic       beat0_valid;
  logic [4:0] beat0_id;
  logic [6:0] beat0_index;
  logic       beat0_known;                     // ID was outstanding at beat 0
  logic       beat1_valid;
  logic [4:0] beat1_id;
  logic [6:0] beat1_index;
  logic       beat1_keep;                      // slot has held the ID in every cycle since beat 1
  logic       beat1_armed;                     // beat 0 written, beat 1 goes in this even cycle

  assign source_valid = skid_valid | input_beat_valid;
  assign source_id    = skid_valid ? skid_id : input_id;
  assign source_beat  = skid_valid ? skid_beat : input_beat;
  assign beat_data    = skid_valid ? skid_data : input_data;
  assign lookup_id    = source_id;

  assign write0_now = phase_odd & beat0_valid & beat1_valid & ~beat1_armed;
  assign write1_now = ~phase_odd & beat1_armed;
  assign pair       = beat0_valid & (beat0_id == source_id) & ~(beat1_valid & ~beat1_armed);

  always_comb begin
    if (~source_beat) begin
      take = source_valid & (~beat0_valid | write0_now);
    end else begin
      take = source_valid & (~pair | ~beat1_valid | write1_now);
    end
  end

  assign first_take  = take & ~source_beat;
  assign second_take = take & source_beat & pair;
  assign lone_take   = take & source_beat & ~pair;
  assign load_beat0  = first_take;
  assign load_beat1  = second_take;

  // The ID is free again once beat 1 has been looked up. The slot check then runs in every cycle until
  // the beat-1 write, so a slot that gave up the ID and took it again for a new request is never written.
  assign free_valid = second_take & beat0_known & lookup_busy;
  assign free_id    = source_id;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      beat0_valid <= 1'b0;
    end else if (first_take) begin
      beat0_valid <= 1'b1;
    end else if (write0_now) begin
      beat0_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (first_take) begin
      beat0_id    <= source_id;
      beat0_index <= lookup_index;
      beat0_known <= lookup_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      beat1_valid <= 1'b0;
      beat1_armed <= 1'b0;
    end else if (second_take) begin
      beat1_valid <= 1'b1;
      beat1_armed <= 1'b0;
    end else if (write1_now) begin
      beat1_valid <= 1'b0;
      beat1_armed <= 1'b0;
    end else if (write0_now) begin
      beat1_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (second_take) begin
      beat1_id    <= source_id;
      beat1_index <= beat0_index;
      beat1_keep  <= beat0_known & lookup_busy;
    end else begin
      beat1_keep  <= beat1_keep & fill_holds;
    end
  end

  // F2 WRITE
  // Beat 0 and both beats' check bits go in an odd cycle, beat 1 in the next even cycle.
  assign fill_index    = beat1_index;
  assign fill_id       = beat1_id;
  assign write_index   = beat1_index;
  assign write_beat0   = write0_now & beat1_keep & fill_holds;
  assign write_beat1   = write1_now & beat1_keep & fill_holds;
  assign fill_complete = write_beat1;

  logic write1_last;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write1_last     <= 1'b0;
      event_fill_drop <= 1'b0;
    end else begin
      write1_last     <= write1_now;
      event_fill_drop <= (write1_last & ~fill_written) | lone_take;
    end
  end

endmodule
