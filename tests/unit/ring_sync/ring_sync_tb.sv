// Ring crossing at a short sample reset

`timescale 1ns/1ps

module ring_sync_tb;

  localparam int FIRST_EDGE = -2;
  localparam int LAST_EDGE  = 8;
  localparam int EDGES      = LAST_EDGE - FIRST_EDGE + 1;

  localparam logic [1:0] STATUS_DONE  = 2'd0;
  localparam logic [1:0] STATUS_RESET = 2'd1;

  // Clocks, resets and ports
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        clk_rst;
  logic        ring_rst;
  logic        req_start = 1'b0;
  logic        req_write = 1'b0;
  logic [15:0] req_addr = 16'd0;
  logic [31:0] req_wdata = 32'd0;
  logic        ring_resp_valid;
  logic [1:0]  ring_resp_status;
  logic [31:0] ring_resp_rdata;
  logic        acc_req;
  logic        acc_write;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_ack = 1'b0;
  logic [1:0]  acc_status = 2'd0;
  logic [31:0] acc_rdata = 32'd0;

  // Settings of the run
  int  seed = 1;
  int  trials = 11000;
  int  directed_trials = 400;
  real clk_period = 12.5;
  real ring_period = 50.0;
  int  reset_periods = 4;
  int  latency_min = 2;
  int  latency_max = 6;
  bit  drop_writes = 1'b0;
  int  errors = 0;
  int  error_lines = 0;

  // Design under test
  pca_reset_sync_async u_clk_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_out   (clk_rst)
  );

  pca_reset_sync_async u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (1'b0),
    .rst_out   (ring_rst)
  );

  pca_ring_cdc u_cdc (
    .clk              (clk),
    .clk_rst          (clk_rst),
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .scan_en          (1'b0),
    .ring_req_start   (req_start),
    .ring_req_write   (req_write),
    .ring_req_addr    (req_addr),
    .ring_req_wdata   (req_wdata),
    .ring_resp_valid  (ring_resp_valid),
    .ring_resp_status (ring_resp_status),
    .ring_resp_rdata  (ring_resp_rdata),
    .acc_req          (acc_req),
    .acc_write        (acc_write),
    .acc_addr         (acc_addr),
    .acc_wdata        (acc_wdata),
    .acc_ack          (acc_ack),
    .acc_status       (acc_status),
    .acc_rdata        (acc_rdata)
  );

  // Run the clocks
  // One low phase of ring_clk is stretched before each trial, so that the two clocks meet at a new phase.
  real ring_stretch = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    void'($value$plusargs("ring_period_ns=%f", ring_period));
    #(real'($urandom_range(1, 49999)) / 1000.0);
    forever begin
      #(ring_period / 2.0) ring_clk = ~ring_clk;
      if (ring_clk == 1'b0 && ring_stretch > 0.0) begin
        #(ring_stretch);
        ring_stretch = 0.0;
      end
    end
  end

  // Model the register block
  // The registers return to their reset values at every clock edge in reset, as the real ones do, so
  // a write that lands before the reset leaves no trace and only a write that lands after it is seen.
  logic [31:0] registers [int];
  int          responder_state = 0;
  int          responder_wait = 0;
  logic        latch_write;
  logic [15:0] latch_addr;
  logic [31:0] latch_wdata;
  int          landed = 0;
  realtime     landed_at = 0.0;
  int          stray = 0;
  logic [15:0] trial_addr = 16'd0;
  logic [31:0] trial_data = 32'd0;

  function automatic logic [31:0] register_read(input logic [15:0] addr);
    return registers.exists(int'(addr)) ? registers[int'(addr)] : 32'd0;
  endfunction

  always @(posedge clk) begin
    if (clk_rst) begin
      registers.delete();
      responder_state = 0;
      acc_ack <= 1'b0;
    end else begin
      case (responder_state)
        0: begin
          if (acc_req && !acc_ack) begin
            latch_write = acc_write;
            latch_addr = acc_addr;
            latch_wdata = acc_wdata;
            responder_wait = $urandom_range(latency_min, latency_max) - 1;
            responder_state = 1;
          end
        end
        1: begin
          if (responder_wait > 0) begin
            responder_wait--;
          end else begin
            if (latch_write && latch_addr == trial_addr && latch_wdata == trial_data) begin
              landed++;
              landed_at = $realtime;
            end else begin
              stray++;
            end
            if (latch_write && !(drop_writes && latch_wdata[16])) begin
              registers[int'(latch_addr)] = latch_wdata;
            end
            acc_status <= STATUS_DONE;
            acc_rdata <= latch_write ? $urandom() : register_read(latch_addr);
            acc_ack <= 1'b1;
            responder_state = 2;
          end
        end
        default: begin
          if (!acc_req) begin
            acc_ack <= 1'b0;
            responder_state = 0;
          end
        end
      endcase
    end
  end

  // Collect the answers
  int         answers = 0;
  logic [1:0] answer_status;
  logic [31:0] answer_rdata;

  always @(posedge ring_clk) begin
    if (ring_resp_valid === 1'b1) begin
      answers++;
      answer_status = ring_resp_status;
      answer_rdata = ring_resp_rdata;
    end
  end

  // Count the outcomes per load edge
  // The last slot takes the directed trials, which the table leaves out.
  int done_count [EDGES + 1];
  int cleared_count [EDGES + 1];
  int reset_count [EDGES + 1];
  int fail_count [EDGES + 1];

  function automatic void fail(input string message);
    errors++;
    if (error_lines < 20) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
      error_lines++;
    end
  endfunction

  // Wait until the crossing is idle on both sides
  task automatic settle();
    int waited;
    waited = 0;
    do begin
      @(posedge ring_clk);
      waited++;
    end while ((acc_req !== 1'b0 || acc_ack !== 1'b0 || responder_state != 0) && waited < 200);
    repeat (12) @(posedge ring_clk);
  endtask

  // One write whose request the ring side takes at the given edge after the fall of rst_n
  // Edge 1 is the first ring edge after the fall, and edges 0 and below come before it. A directed trial
  // puts a clk edge phase_ns after every ring edge and lets rst_n fall fall_ns after edge 0, where a
  // random trial draws both.
  task automatic trial(input int number, input int load_edge, input real phase_ns = -1.0, input real fall_ns = -1.0);
    real     fall_fraction;
    realtime fall_at;
    realtime rise_at;
    realtime request_at;
    int      late_before;
    string   late_text;
    logic [31:0] value;
    bit      survived;
    int      slot;

    slot = (phase_ns < 0.0) ? load_edge - FIRST_EDGE : EDGES;
    trial_addr = 16'h1000 | 16'(number % 4096);
    trial_data = {16'(number), 16'($urandom_range(1, 65535))};
    landed = 0;
    stray = 0;
    answers = 0;

    // Shift ring_clk against clk by a random or a chosen part of its period
    // The ring period is a whole number of clk periods, so every later ring edge keeps the phase.
    @(posedge ring_clk);
    if (phase_ns < 0.0) begin
      ring_stretch = ring_period * real'($urandom_range(0, 9999)) / 10000.0;
    end else begin
      ring_stretch = clk_period / 2.0 - phase_ns - ($realtime + ring_period);
      ring_stretch = ring_stretch - clk_period * $floor(ring_stretch / clk_period);
    end
    @(posedge ring_clk);
    if (fall_ns < 0.0) begin
      fall_fraction = real'($urandom_range(1, 9999)) / 10000.0;
    end else begin
      fall_fraction = fall_ns / ring_period;
    end
    late_before = pca_sync_model::late_names.size();

    // Drive the request for one ring clock and pulse rst_n between edges 0 and 1
    fork
      begin
        repeat (2 + load_edge) @(posedge ring_clk);
        #(ring_period * 0.2);
        req_start = 1'b1;
        req_write = 1'b1;
        req_addr = trial_addr;
        req_wdata = trial_data;
        @(posedge ring_clk);
        request_at = $realtime;
        #(ring_period * 0.2);
        req_start = 1'b0;
        req_write = 1'($urandom());
        req_addr = 16'($urandom());
        req_wdata = $urandom();
      end
      begin
        repeat (3) @(posedge ring_clk);
        #(fall_fraction * ring_period);
        fall_at = $realtime;
        rst_n = 1'b0;
        #(real'(reset_periods) * clk_period);
        rst_n = 1'b1;
        rise_at = $realtime;
      end
    join

    // Wait for the answer and let the handshake finish
    repeat (40) @(posedge ring_clk);
    settle();

    late_text = "";
    for (int index = late_before; index < pca_sync_model::late_names.size(); index++) begin
      late_text = {late_text, (late_text == "") ? "" : ", ", pca_sync_model::late_names[index]};
    end
    if (late_text == "") begin
      late_text = "none";
    end
    value = register_read(trial_addr);
    survived = (value == trial_data);

    // Judge the access
    if (answers != 1) begin
      fail($sformatf("trial %0d: write taken at ring edge %0d after the fall answered %0d times", number, load_edge,
                     answers));
    end else if (answer_status == STATUS_RESET) begin
      if (survived || answer_rdata != 32'd0) begin
        fail({$sformatf("trial %0d: write of %h to %h taken at ring edge %0d after the fall answered 0x01 but executed",
                        number, trial_data, trial_addr, load_edge),
              $sformatf(" (fall at %0.3f ns, request %0.3f ns and landing %0.3f ns after it, late captures: %s)", fall_at,
                        request_at - fall_at, landed_at - fall_at, late_text)});
        fail_count[slot]++;
      end else begin
        reset_count[slot]++;
      end
    end else if (answer_status == STATUS_DONE) begin
      if (request_at > fall_at && request_at < rise_at) begin
        fail($sformatf("trial %0d: write taken at ring edge %0d while rst_n was low answered 0x00", number, load_edge));
        fail_count[slot]++;
      end else if (landed != 1 || answer_rdata != 32'd0) begin
        fail($sformatf("trial %0d: write of %h to %h taken at ring edge %0d answered 0x00 but executed %0d times", number,
                       trial_data, trial_addr, load_edge, landed));
        fail_count[slot]++;
      end else if (!survived && landed_at > fall_at) begin
        fail($sformatf("trial %0d: write of %h to %h taken at ring edge %0d answered 0x00 but lost (reads %h)", number,
                       trial_data, trial_addr, load_edge, value));
        fail_count[slot]++;
      end else if (!survived) begin
        cleared_count[slot]++;
      end else begin
        done_count[slot]++;
      end
    end else begin
      fail($sformatf("trial %0d: write taken at ring edge %0d answered status %0d", number, load_edge, answer_status));
    end
    if (landed > 1) begin
      fail($sformatf("trial %0d: write taken at ring edge %0d executed %0d times", number, load_edge, landed));
    end
    if (stray != 0) begin
      fail($sformatf("trial %0d: %0d accesses executed that were not sent", number, stray));
    end
  endtask

  // Load the request and the ring side's reset flag at the same ring edge
  // Every directed trial takes the request one clk period late, as it would arrive at the crossing's max
  // delay of one period. Type 0 lets rst_n fall up to one clk period after ring edge 0, so the flag and the
  // request load at edge 2. Type 1 lets it fall within 2.5 ns before edge 1 and takes it late at that edge,
  // so both load at edge 3.
  int directed_reset [2];
  int directed_done [2];
  int directed_failed [2];
  int directed_same [2];
  realtime loaded_at = 0.0;
  realtime flag_at = 0.0;

  // Note when the ring side raises the request and when it first sees the sample reset
  always @(posedge u_cdc.request) begin
    loaded_at = $realtime;
  end

  always @(posedge u_cdc.clk_in_reset) begin
    flag_at = $realtime;
  end

  task automatic directed_trial(input int number, input int index);
    int  kind;
    int  step;
    real phase_ns;
    real fall_ns;
    int  errors_before;

    kind = index % 2;
    step = index / 2;
    phase_ns = clk_period * (real'(step % 20) + 0.5) / 20.0;
    pca_sync_model::forced_window.delete();
    pca_sync_model::forced_window["ring_sync_tb.u_cdc.u_sync_req"] = clk_period;
    if (kind == 0) begin
      fall_ns = clk_period * (real'((step / 20) % 10) + 0.5) / 10.0;
    end else begin
      pca_sync_model::forced_window["ring_sync_tb.u_cdc.u_sync_clk_rst"] = 2.5;
      fall_ns = ring_period - 2.5 * (real'((step / 20) % 10) + 0.5) / 10.0;
    end
    pca_sync_model::directed = 1'b1;
    errors_before = errors;
    loaded_at = 0.0;
    flag_at = 0.0;
    trial(number, 2 + kind, phase_ns, fall_ns);
    if (loaded_at > 0.0 && loaded_at == flag_at) begin
      directed_same[kind]++;
    end
    pca_sync_model::directed = 1'b0;
    pca_sync_model::forced_window.delete();
    if (errors != errors_before) begin
      directed_failed[kind]++;
      if (error_lines < 20) begin
        $display("ERROR directed trial %0d type %0d: clk edge %0.3f ns after each ring edge, fall %0.3f ns after edge 0",
                 number, kind, phase_ns, fall_ns);
      end
    end else if (answer_status == STATUS_RESET) begin
      directed_reset[kind]++;
    end else begin
      directed_done[kind]++;
    end
  endtask

  // Reset both domains
  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    rst_n = 1'b1;
    #(real'($urandom_range(1, 49999)) / 1000.0);
    ring_rst_n = 1'b1;
    repeat (20) @(posedge ring_clk);
    if ($isunknown({ring_resp_valid, acc_req, clk_rst, ring_rst})) begin
      fail("control output unknown after reset");
    end
  endtask

  // Check that a plain write is served after the trials
  task automatic final_write();
    trial_addr = 16'h0F00;
    trial_data = 32'h600DF00D;
    landed = 0;
    answers = 0;
    @(posedge ring_clk);
    #(ring_period * 0.2);
    req_start = 1'b1;
    req_write = 1'b1;
    req_addr = trial_addr;
    req_wdata = trial_data;
    @(posedge ring_clk);
    #(ring_period * 0.2);
    req_start = 1'b0;
    repeat (40) @(posedge ring_clk);
    settle();
    if (answers != 1 || answer_status != STATUS_DONE || register_read(trial_addr) != trial_data) begin
      fail($sformatf("plain write after the trials: %0d answers, status %0d, reads %h", answers, answer_status,
                     register_read(trial_addr)));
    end
  endtask

  // Run
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("directed=%d", directed_trials));
    void'($value$plusargs("reset_periods=%d", reset_periods));
    drop_writes = $test$plusargs("drop_writes");
    void'($urandom(seed));
    #0;
    $display("ring sync: seed %0d, clk %0.2f ns, ring_clk %0.2f ns, rst_n low %0d clk periods (%0.1f ns), %0d trials at ring edges %0d to %0d",
             seed, clk_period, ring_period, reset_periods, real'(reset_periods) * clk_period, trials, FIRST_EDGE, LAST_EDGE);
    $display("ring sync: %0d directed trials with the request and the ring side's reset flag loading at one ring edge",
             directed_trials);
    if (drop_writes) begin
      $display("ring sync: the register model drops every other write on purpose");
    end
    power_up();

    for (int number = 0; number < trials; number++) begin
      trial(number, FIRST_EDGE + number % EDGES);
      if ((number + 1) % 2000 == 0) begin
        $display("ring sync: %0d trials, %0d errors", number + 1, errors);
      end
    end

    // Run the directed trials after the random ones, which then draw as before
    for (int index = 0; index < directed_trials; index++) begin
      directed_trial(trials + index, index);
    end
    for (int kind = 0; kind < 2; kind++) begin
      $display("ring sync: directed type %0d at ring edge %0d: %0d with request and flag at one edge, %0d answered 0x01, %0d answered 0x00, %0d failed",
               kind, 2 + kind, directed_same[kind], directed_reset[kind], directed_done[kind], directed_failed[kind]);
    end
    for (int kind = 0; kind < 2 && directed_trials >= 2; kind++) begin
      if (directed_same[kind] == 0) begin
        errors++;
        $display("ERROR: no directed trial of type %0d loaded the request and the flag at one ring edge", kind);
      end
    end
    final_write();

    $display("ring sync: edge  0x00 kept  0x00 cleared  0x01  failed");
    for (int index = 0; index < EDGES; index++) begin
      $display("ring sync: %4d %10d %13d %5d %7d", FIRST_EDGE + index, done_count[index], cleared_count[index],
               reset_count[index], fail_count[index]);
    end
    $display("ring sync: %0d synchronizer captures within the window, %0d taken late", pca_sync_model::near_total,
             pca_sync_model::late_total);
    if (errors == 0) begin
      $display("RING SYNC PASS clk %0.2f ns", clk_period);
    end else begin
      $display("RING SYNC FAIL clk %0.2f ns with %0d errors", clk_period, errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #1s;
    $display("RING SYNC FAIL watchdog");
    $finish;
  end

endmodule
