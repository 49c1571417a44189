// Loader tap write miter

module loader_tap_write (
  input wire        free_rst_n,
  input wire        free_load_start,
  input wire [3:0]  free_slot_mask,
  input wire        free_smp_valid,
  input wire [31:0] free_smp_data,
  input wire        free_tap_grant,
  input wire        free_smp_grant
);

  (* gclk *) reg formal_clock;

  reg        clk = 1'b0;
  reg        rst_n = 1'b0;
  reg        load_start;
  reg  [3:0] slot_mask;
  reg        smp_valid;
  reg [31:0] smp_data;
  reg        tap_grant;
  reg        smp_grant;

  wire        original_load_done;
  wire        original_smp_ready;
  wire        original_tap_write;
  wire  [5:0] original_tap_addr;
  wire        original_tap_high;
  wire        original_smp_write;
  wire [11:0] original_smp_addr;
  wire [31:0] original_write_data;

  wire        mutant_load_done;
  wire        mutant_smp_ready;
  wire        mutant_tap_write;
  wire  [5:0] mutant_tap_addr;
  wire        mutant_tap_high;
  wire        mutant_smp_write;
  wire [11:0] mutant_smp_addr;
  wire [31:0] mutant_write_data;

  // Toggle the clock, one formal step a phase
  // Inputs change only with the rising edge, since every input of the loader comes from a clk flop
  // (the scheduler, the engine's read requests, and a stream source synchronous to clk). A reset may
  // assert in any phase and releases on a rising edge, as doc/interface.rst (Resets) states.
  always @(posedge formal_clock) begin
    clk <= !clk;
    if (!clk) begin
      rst_n <= free_rst_n;
      load_start <= free_load_start;
      slot_mask <= free_slot_mask;
      smp_valid <= free_smp_valid;
      smp_data <= free_smp_data;
      tap_grant <= free_tap_grant;
      smp_grant <= free_smp_grant;
    end else if (!free_rst_n) begin
      rst_n <= 1'b0;
    end
  end

  eq_loader u_original (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .load_start (load_start),
    .slot_mask  (slot_mask),
    .load_done  (original_load_done),
    .smp_valid  (smp_valid),
    .smp_ready  (original_smp_ready),
    .smp_data   (smp_data),
    .tap_write  (original_tap_write),
    .tap_addr   (original_tap_addr),
    .tap_high   (original_tap_high),
    .tap_grant  (tap_grant),
    .smp_write  (original_smp_write),
    .smp_addr   (original_smp_addr),
    .smp_grant  (smp_grant),
    .write_data (original_write_data)
  );

  eq_loader_mutant u_mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .load_start (load_start),
    .slot_mask  (slot_mask),
    .load_done  (mutant_load_done),
    .smp_valid  (smp_valid),
    .smp_ready  (mutant_smp_ready),
    .smp_data   (smp_data),
    .tap_write  (mutant_tap_write),
    .tap_addr   (mutant_tap_addr),
    .tap_high   (mutant_tap_high),
    .tap_grant  (tap_grant),
    .smp_write  (mutant_smp_write),
    .smp_addr   (mutant_smp_addr),
    .smp_grant  (smp_grant),
    .write_data (mutant_write_data)
  );

  // Track the scheduler's load state
  reg  in_load;
  wire loading = load_start | in_load;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_load <= 1'b0;
    end else if (load_start) begin
      in_load <= 1'b1;
    end else if (original_load_done) begin
      in_load <= 1'b0;
    end
  end

  // Restrict the inputs to what the block drives
  reg [3:0] previous_slot_mask;

  always @(posedge clk) begin
    previous_slot_mask <= slot_mask;
  end

  always @* begin
    // The scheduler raises load_start for one cycle, and only from IDLE, which it leaves for LOAD
    // and reaches again only through RUN after load_done.
    assume(!(load_start && in_load));

    // The scheduler writes slot_mask only at the edge that raises load_start.
    if (rst_n && !load_start) begin
      assume(slot_mask == previous_slot_mask);
    end

    // The engine holds tap_rd low in LOAD, so the tap memory grants every loader write there.
    // It reads taps only within a burst, bursts start only in RUN (can_start needs running), and
    // RUN ends on the last extrinsic beat, which follows the move after the last burst_done.
    if (loading) begin
      assume(tap_grant);
    end
  end

  // Model the tap memory word at one address for each copy
  reg  [63:0] original_word;
  reg  [63:0] mutant_word;
  (* anyconst *) reg [5:0] address;
  wire        original_writes = original_tap_write & tap_grant;
  wire        mutant_writes = mutant_tap_write & tap_grant;

  always @(posedge formal_clock) begin
    if ($initstate) begin
      assume(original_word == mutant_word);
    end
  end

  wire [63:0] original_mask = (original_writes && original_tap_addr == address)
                            ? (original_tap_high ? {32'hFFFF_FFFF, 32'd0} : {32'd0, 32'hFFFF_FFFF}) : 64'd0;
  wire [63:0] mutant_mask = (mutant_writes && mutant_tap_addr == address)
                          ? (mutant_tap_high ? {32'hFFFF_FFFF, 32'd0} : {32'd0, 32'hFFFF_FFFF}) : 64'd0;

  always @(posedge clk) begin
    original_word <= (original_word & ~original_mask) | ({2{original_write_data}} & original_mask);
    mutant_word <= (mutant_word & ~mutant_mask) | ({2{mutant_write_data}} & mutant_mask);
  end

  // Mark the halves that the current load has written
  // The engine reads only bursts of enabled slots in RUN, and the load before writes all eight tap
  // beats of each of them, so a half that the load has not written yet is never read.
  reg [1:0] written;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 2'b00;
    end else if (load_start) begin
      written <= 2'b00;
    end else if (original_writes && original_tap_addr == address) begin
      written <= written | {original_tap_high, !original_tap_high};
    end
  end

  // Select the bits that reach a field
  // tap_fields takes bits 57:48, 41:32, 25:16, 9:0, 11:8 and 2:0 of every word, but only h0 to h5
  // are used from words 0 to 2 and only the code and shift from word 3.
  wire [63:0] visible = (address[1:0] == 2'd3) ? 64'h0000_0000_0000_0F07 : 64'h03FF_03FF_03FF_03FF;
  wire [63:0] compared = visible & {{32{written[1]}}, {32{written[0]}}};

  // Bind the internal state of both copies after flatten
  wire  [7:0] original_beat;
  wire  [1:0] original_frame;
  wire  [1:0] original_slot;
  wire        original_request_last;
  wire [11:0] original_sample_address;
  wire [11:0] original_expected;
  wire  [1:0] original_count;
  wire        original_write_pointer;
  wire        original_read_pointer;
  wire [31:0] original_entry0;
  wire [31:0] original_entry1;

  wire  [7:0] mutant_beat;
  wire  [1:0] mutant_frame;
  wire  [1:0] mutant_slot;
  wire        mutant_request_last;
  wire [11:0] mutant_sample_address;
  wire [11:0] mutant_expected;
  wire  [1:0] mutant_count;
  wire        mutant_write_pointer;
  wire        mutant_read_pointer;
  wire [31:0] mutant_entry0;
  wire [31:0] mutant_entry1;

  // Start both copies from one power-up state
  // The flops without reset start unknown but alike, as in one chip. The reset clears the rest.
  always @(posedge formal_clock) begin
    if ($initstate) begin
      assume(mutant_sample_address == original_sample_address);
      assume(mutant_entry0 == original_entry0);
      assume(mutant_entry1 == original_entry1);
      assume(mutant_write_data == original_write_data);
      assume(mutant_tap_addr == original_tap_addr);
      assume(mutant_tap_high == original_tap_high);
      assume(mutant_smp_addr == original_smp_addr);
    end
  end

  // Require an enabled slot at the start
  // eq_regs refuses a start with slot_mask = 0 and the scheduler resets slot_mask to 0xF.
  always @* begin
    if (load_start) begin
      assume(slot_mask != 4'd0);
    end
  end

  // Count the beats taken so far in the load
  wire [2:0] slot_total = {2'd0, slot_mask[0]} + {2'd0, slot_mask[1]} + {2'd0, slot_mask[2]}
                        + {2'd0, slot_mask[3]};
  wire [2:0] slot_rank = {2'd0, slot_mask[0] && original_slot > 2'd0}
                       + {2'd0, slot_mask[1] && original_slot > 2'd1}
                       + {2'd0, slot_mask[2] && original_slot > 2'd2};
  wire [1:0] first_slot = slot_mask[0] ? 2'd0 : slot_mask[1] ? 2'd1 : slot_mask[2] ? 2'd2
                        : slot_mask[3] ? 2'd3 : 2'd0;

  wire [11:0] beat_total = 12'd672 * {9'd0, slot_total};
  wire [11:0] taken = 12'd168 * ({9'd0, original_frame} * {9'd0, slot_total} + {9'd0, slot_rank})
                    + {4'd0, original_beat};
  wire        load_fresh = in_load && taken == 12'd0 && !original_request_last;
  wire        tap_beat_next = original_beat >= 8'd1 && original_beat <= 8'd7;

  // Check the invariants that carry the induction
  always @* begin
    assert(original_beat <= 8'd167);
    assert(original_count != 2'd3);
    assert(original_count <= original_expected);
    assert(original_smp_ready == ((original_count == 2'd0 && original_expected != 12'd0)
                                  || (original_count == 2'd1 && original_expected >= 12'd2)));
    assert(!(original_tap_write && original_smp_write));
    if (original_tap_write) begin
      assert(original_beat >= 8'd1 && original_beat <= 8'd8);
    end
    if (original_smp_write) begin
      assert(original_beat == 8'd0 || original_beat >= 8'd9);
    end
    if (!in_load) begin
      assert(original_expected == 12'd0);
      assert(original_count == 2'd0);
      assert(!original_tap_write && !original_smp_write && !original_request_last);
    end
    if (in_load) begin
      assert(slot_mask != 4'd0);
      assert(slot_mask[original_slot]);
    end
    if (in_load && original_request_last) begin
      assert(original_smp_write);
      assert(original_expected == 12'd0);
      assert(original_beat == 8'd0 && original_frame == 2'd0 && original_slot == first_slot);
    end
    if (in_load && !original_request_last) begin
      assert(original_expected == beat_total - taken);
    end
    if (load_fresh) begin
      assert(written == 2'b00);
      assert(!original_tap_write && !original_smp_write);
    end
    if ((in_load && original_beat == 8'd0 && !load_fresh) || (!in_load && mutant_tap_write)) begin
      assert(original_tap_addr[1:0] == 2'd3 && original_tap_high);
    end
    if (mutant_tap_write && !original_tap_write) begin
      assert(original_beat <= 8'd7);
    end
    if (in_load && tap_beat_next && !original_tap_write && original_tap_addr == address) begin
      assert(original_tap_high ? written[1] : written[0]);
      if (original_tap_high) begin
        assert(original_word[63:32] == original_write_data && mutant_word[63:32] == original_write_data);
      end
      if (!original_tap_high) begin
        assert(original_word[31:0] == original_write_data && mutant_word[31:0] == original_write_data);
      end
    end

    assert(mutant_beat == original_beat);
    assert(mutant_frame == original_frame);
    assert(mutant_slot == original_slot);
    assert(mutant_request_last == original_request_last);
    assert(mutant_sample_address == original_sample_address);
    assert(mutant_expected == original_expected);
    assert(mutant_count == original_count);
    assert(mutant_write_pointer == original_write_pointer);
    assert(mutant_read_pointer == original_read_pointer);
    assert(mutant_entry0 == original_entry0);
    assert(mutant_entry1 == original_entry1);
    assert(mutant_tap_addr == original_tap_addr);
    assert(mutant_tap_high == original_tap_high);
    assert(mutant_smp_addr == original_smp_addr);
    assert(mutant_write_data == original_write_data);
    if (original_tap_write) begin
      assert(mutant_tap_write);
    end
  end

  // Compare what a reader of the loader sees
  always @* begin
    assert(mutant_smp_ready == original_smp_ready);
    assert(mutant_load_done == original_load_done);
    assert(mutant_smp_write == original_smp_write);
    if (original_smp_write) begin
      assert(mutant_smp_addr == original_smp_addr);
      assert(mutant_write_data == original_write_data);
    end
    if (original_writes) begin
      assert(mutant_writes);
      assert(mutant_tap_addr == original_tap_addr);
      assert(mutant_tap_high == original_tap_high);
      assert(mutant_write_data == original_write_data);
    end
    assert(((mutant_word ^ original_word) & compared) == 64'd0);
  end

  // Reach the extra write of the mutant on a compared half
  always @* begin
    cover(in_load && mutant_writes && !original_writes && original_beat != 8'd0);
    cover(in_load && mutant_writes && !original_writes && mutant_tap_addr == address && compared != 64'd0);
  end

endmodule
