// Top-level testbench
`timescale 1ns / 1ps

module pca_tb;

  localparam logic [7:0] NODE_ID = 8'h5A;
  localparam int SAMPLE_DEPTH = 32768;
  localparam int CONTROL_DEPTH = 8192;
  localparam int RECORD_DEPTH = 16384;
  localparam int ERROR_LIMIT = 20;

  // Sample driver steps
  localparam logic [3:0] SAMPLE_BEAT = 4'h0;
  localparam logic [3:0] SAMPLE_IDLE = 4'h1;
  localparam logic [3:0] SAMPLE_WAIT = 4'h2;
  localparam logic [3:0] SAMPLE_MARK = 4'h3;
  localparam logic [3:0] SAMPLE_REPEAT = 4'h4;
  localparam logic [3:0] SAMPLE_END = 4'hF;

  // Control steps
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_WRITE_BAD = 8'h03;
  localparam logic [7:0] OP_READ_BAD = 8'h04;
  localparam logic [7:0] OP_READ_ANY = 8'h05;
  localparam logic [7:0] OP_READ_SCOREBOARD = 8'h07;
  localparam logic [7:0] OP_WAIT_MARK = 8'h10;
  localparam logic [7:0] OP_POST_MARK = 8'h11;
  localparam logic [7:0] OP_WAIT_CLK = 8'h12;
  localparam logic [7:0] OP_WAIT_RING = 8'h13;
  localparam logic [7:0] OP_READY = 8'h14;
  localparam logic [7:0] OP_DRAIN = 8'h15;
  localparam logic [7:0] OP_PASS = 8'h20;
  localparam logic [7:0] OP_READ_PASS = 8'h21;
  localparam logic [7:0] OP_BAD_FRAME = 8'h22;
  localparam logic [7:0] OP_READ_TRAIN = 8'h23;
  localparam logic [7:0] OP_CHECK_SCOREBOARD = 8'h30;
  localparam logic [7:0] OP_CHECK_DROPS = 8'h31;
  localparam logic [7:0] OP_CHECK_REGISTERS = 8'h32;
  localparam logic [7:0] OP_RESET_TRIAL = 8'h40;
  localparam logic [7:0] OP_RING_RESET_FRAME = 8'h41;
  localparam logic [7:0] OP_CLK_RESET_TRAFFIC = 8'h42;
  localparam logic [7:0] OP_TEST_MODE = 8'h43;
  localparam logic [7:0] OP_RESET_MID_RECORD = 8'h44;
  localparam logic [7:0] OP_COHERENT = 8'h60;
  localparam logic [7:0] OP_SWEEP_CHECK = 8'h61;
  localparam logic [7:0] OP_FIGURES = 8'h62;
  localparam logic [7:0] OP_CHECK_SPREAD = 8'h63;
  localparam logic [7:0] OP_END = 8'hFF;

  // Record file tags
  localparam logic [7:0] TAG_RECORD = 8'h00;
  localparam logic [7:0] TAG_ALTERNATIVE = 8'hA0;
  localparam logic [7:0] TAG_LENIENT = 8'hC0;
  localparam logic [7:0] TAG_CHECKPOINT = 8'hD0;
  localparam logic [7:0] TAG_DRAIN = 8'hD1;
  localparam logic [7:0] TAG_END = 8'hE0;

  // Registers
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_WINDOW = 16'h0002;
  localparam logic [15:0] ADDR_UNASSIGNED = 16'h0003;
  localparam logic [15:0] ADDR_STATS_PULSES = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0005;
  localparam logic [15:0] ADDR_DROP_COUNT = 16'h0006;
  localparam logic [15:0] ADDR_REFERENCE = 16'h1000;

  localparam int STATUS_DONE = 0;
  localparam int STATUS_IN_RESET = 1;
  localparam int STATUS_BAD_ADDRESS = 2;
  localparam int STATUS_BAD_COMMAND = 3;
  localparam int STATUS_NONE = -1;

  localparam int RESET_KIND_CLK = 1;
  localparam int RESET_KIND_RING = 2;

  // Ports
  logic        clk;
  logic        rst_n;
  logic        s_axis_tvalid;
  logic [31:0] s_axis_tdata;
  logic [1:0]  s_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  pca dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Case files
  logic [39:0]  sample_memory [0:SAMPLE_DEPTH-1];
  logic [111:0] control_memory [0:CONTROL_DEPTH-1];
  logic [199:0] record_memory [0:RECORD_DEPTH-1];

  string test_name;
  real   clk_period = 12.5;
  real   ring_period = 50.0;
  real   ring_phase = 17.3;
  int    errors = 0;
  longint cycle = 0;
  int    control_position = 0;

  // Thread handshakes
  int control_mark = 0;
  int sample_mark = 0;
  bit samples_done = 0;

  // Error report
  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR at %0t (control step %0d): %s", $time, control_position, message);
  endfunction

  // Clocks
  // The power-on run holds clk still until after the reset, as a down-converter in its own reset does.
  localparam real POWER_ON_RESET_NS = 10000.0;
  localparam real POWER_ON_CLOCK_NS = 13000.0;
  bit clk_started = 1'b0;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      clk_period = text.atoreal();
    clk = 1'b0;
    if ($value$plusargs("test=%s", text) && text == "power_on")
      #(POWER_ON_CLOCK_NS);
    clk_started = 1'b1;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // Stretch one low phase of ring_clk when a run asks for another phase against clk
  real ring_stretch = 0.0;

  initial begin
    ring_clk = 1'b0;
    #(ring_phase);
    forever begin
      #(ring_period / 2.0) ring_clk = ~ring_clk;
      if (ring_clk == 1'b0 && ring_stretch > 0.0) begin
        #(ring_stretch);
        ring_stretch = 0.0;
      end
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Convert ring clocks to sample clocks at the run's periods
  function automatic int sample_clocks(input int ring_clocks);
    return int'($floor(real'(ring_clocks) * ring_period / clk_period + 0.5));
  endfunction

  // Count the sample clocks that start in one ring period
  function automatic int sample_clocks_per_ring();
    return int'($ceil(ring_period / clk_period - 0.001));
  endfunction

  // Sample driver

  longint first_valid_cycle = -1;
  longint last_valid_cycle = -1;

  task automatic drive_beat(input logic [39:0] word);
    @(posedge clk);
    s_axis_tvalid <= word[34];
    s_axis_tuser <= word[33:32];
    s_axis_tdata <= word[31:0];
  endtask

  task automatic drive_idle();
    @(posedge clk);
    s_axis_tvalid <= 1'b0;
    s_axis_tuser <= 2'b00;
  endtask

  task automatic sample_driver();
    int position;
    logic [39:0] word;
    position = 0;
    forever begin
      word = sample_memory[position];
      position++;
      case (word[39:36])
        SAMPLE_BEAT: drive_beat(word);
        SAMPLE_IDLE: repeat (int'(word[31:0])) drive_idle();
        SAMPLE_WAIT: while (control_mark < int'(word[31:0])) drive_idle();
        SAMPLE_MARK: sample_mark = int'(word[31:0]);
        SAMPLE_REPEAT: begin
          for (int index = 0; index < int'(word[15:0]); index++)
            drive_beat(sample_memory[int'(word[35:16]) + index]);
        end
        SAMPLE_END: begin
          drive_idle();
          samples_done = 1;
          return;
        end
        default: begin
          fail($sformatf("bad sample step %h at %0d", word, position - 1));
          samples_done = 1;
          return;
        end
      endcase
    end
  endtask

  always @(posedge clk) begin
    if (s_axis_tvalid === 1'b1) begin
      if (first_valid_cycle < 0)
        first_valid_cycle = cycle;
      last_valid_cycle = cycle;
    end
  end

  // Output stream checker

  int     ready_percent = 100;
  bit     ready_once = 1'b0;
  int     record_position = 0;
  int     checker_sync = 0;
  bit     drops_allowed = 0;
  int     dropped_records = 0;
  int     records_checked = 0;
  longint samples_accounted = 0;
  int     coherent_amplitude = 0;
  int     beats_in_record = 0;
  logic [63:0] record_beats [3];
  int     record_length;
  logic   held_valid = 1'b0;
  logic [63:0] held_data;
  logic   held_last;
  int     idle_clocks = 0;
  int     reset_low_clocks = 0;

  // Alternative groups (old word or new word)
  int     alternative_count = 0;
  int     alternative_index = 0;
  bit     alternative_old_ok;
  bit     alternative_new_ok;
  int     sweep_outcomes [$];

  function automatic logic [7:0] tag_at(int position);
    return record_memory[position][199:192];
  endfunction

  // Step over lenient markers whose reset has happened
  function automatic void skip_markers();
    while (tag_at(record_position) == TAG_LENIENT && checker_sync >= int'(record_memory[record_position][15:0]))
      record_position++;
  endfunction

  function automatic void account(logic [63:0] beat0);
    records_checked++;
    if (beat0[63:60] == 4'h2)
      samples_accounted += beat0[43:32];
  endfunction

  function automatic void check_coherent(logic [63:0] beat0);
    int phase;
    int amplitude;
    if (coherent_amplitude == 0 || beat0[63:60] != 4'h1)
      return;
    phase = int'(beat0[15:0]);
    if (phase > 32768)
      phase = 65536 - phase;
    amplitude = int'(beat0[43:32]);
    if (phase > 2 || amplitude < coherent_amplitude - 2 || amplitude > coherent_amplitude + 2)
      fail($sformatf("coherent window: phase %0d amplitude %0d, expected 0 and %0d", beat0[15:0], amplitude,
                     coherent_amplitude));
  endfunction

  function automatic void take_record(logic [63:0] beat0, logic [63:0] beat1, logic [63:0] beat2);
    logic [191:0] got;
    logic [7:0] tag;
    int found;
    got = {beat2, beat1, beat0};
    skip_markers();
    tag = tag_at(record_position);
    check_coherent(beat0);

    // Open a group of two alternatives
    if (alternative_count == 0 && tag == TAG_ALTERNATIVE) begin
      alternative_count = int'(record_memory[record_position][15:0]);
      record_position++;
      alternative_index = 0;
      alternative_old_ok = 1;
      alternative_new_ok = 1;
    end

    // Inside a group of two alternatives
    if (alternative_count > 0) begin
      if (record_memory[record_position + alternative_index][191:0] != got)
        alternative_old_ok = 0;
      if (record_memory[record_position + alternative_count + alternative_index][191:0] != got)
        alternative_new_ok = 0;
      alternative_index++;
      if (!alternative_old_ok && !alternative_new_ok)
        fail($sformatf("record %h %h %h matches neither the old nor the new reference word", beat2, beat1, beat0));
      if (alternative_index == alternative_count) begin
        sweep_outcomes.push_back(alternative_old_ok ? 0 : 1);
        record_position += 2 * alternative_count;
        alternative_count = 0;
      end
      account(beat0);
      return;
    end

    case (tag)
      TAG_RECORD: begin
        if (record_memory[record_position][191:0] == got) begin
          record_position++;
          account(beat0);
          return;
        end

        // Look ahead for records dropped at a full FIFO
        found = -1;
        if (drops_allowed) begin
          for (int ahead = record_position + 1; ahead < record_position + 400; ahead++) begin
            if (tag_at(ahead) != TAG_RECORD)
              break;
            if (record_memory[ahead][191:0] == got) begin
              found = ahead;
              break;
            end
          end
        end
        if (found >= 0) begin
          dropped_records += found - record_position;
          record_position = found + 1;
          account(beat0);
        end
        else begin
          fail($sformatf("record %h %h %h, expected %h %h %h (line %0d)", beat2, beat1, beat0,
                         record_memory[record_position][191:128], record_memory[record_position][127:64],
                         record_memory[record_position][63:0], record_position));

          // Find the record a few lines on to keep the comparison in step
          for (int ahead = record_position + 1; ahead < record_position + 8; ahead++) begin
            if (tag_at(ahead) != TAG_RECORD)
              break;
            if (record_memory[ahead][191:0] == got) begin
              found = ahead;
              break;
            end
          end
          if (found >= 0) begin
            $display("  %0d expected records are missing before line %0d", found - record_position, found);
            record_position = found + 1;
          end
          else begin
            record_position++;
          end
        end
      end
      TAG_LENIENT: begin
        // Records cut by a reset of the sample domain need only be well formed
        if (beat0[63:60] != 4'h1 && beat0[63:60] != 4'h2)
          fail($sformatf("record of unknown type %h", beat0));
      end
      default:
        fail($sformatf("record %h %h %h not expected (tag %h at line %0d)", beat2, beat1, beat0, tag, record_position));
    endcase
  endfunction

  // Collect beats and hold the stream rules
  bit reset_acted = 1'b0;

  always @(posedge clk) begin
    skip_markers();
    if (rst_n === 1'b0)
      reset_low_clocks++;
    else
      reset_low_clocks = 0;
    if (reset_low_clocks > 3) begin
      reset_acted = 1'b1;
      if (m_axis_tvalid === 1'b1)
        fail("m_axis_tvalid high while the sample domain is in reset");
    end

    // Judge no beat before the first reset has acted, since the block may start in any state
    if (reset_acted && held_valid && rst_n === 1'b1 && reset_low_clocks == 0) begin
      if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== held_data || m_axis_tlast !== held_last)
        fail("m_axis beat changed while it waited for ready");
    end
    held_valid = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
    held_data = m_axis_tdata;
    held_last = m_axis_tlast;

    if (reset_acted && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      if ($isunknown(m_axis_tdata) || $isunknown(m_axis_tlast))
        fail("unknown bits in an output beat");
      record_beats[beats_in_record] = m_axis_tdata;
      beats_in_record++;

      // A window record has three beats and a pulse record two, with tlast on the last
      record_length = record_beats[0][63:60] == 4'h1 ? 3 : 2;
      if (m_axis_tlast !== (beats_in_record == record_length))
        fail($sformatf("tlast %b on beat %0d of record %h, which has %0d beats", m_axis_tlast, beats_in_record - 1,
                       record_beats[0], record_length));
      if (m_axis_tlast === 1'b1 || beats_in_record == record_length) begin
        if (beats_in_record < 3)
          record_beats[2] = 64'h0;
        if (beats_in_record < 2)
          record_beats[1] = 64'h0;
        beats_in_record = 0;
        take_record(record_beats[0], record_beats[1], record_beats[2]);
      end
    end
    if (m_axis_tvalid === 1'b1)
      idle_clocks = 0;
    else
      idle_clocks++;
    m_axis_tready <= ($urandom_range(99) < ready_percent) || ready_once;
    ready_once = 1'b0;
  end

  // A sample-domain reset empties the output, so drop any half record
  always @(posedge rst_n)
    beats_in_record = 0;

  // Ring driver and receiver

  typedef struct {
    int          status;
    logic [15:0] address;
    logic [31:0] data;
  } response_t;

  response_t   responses [$];
  logic [7:0]  passing [$][$];
  logic [7:0]  frame_out [$];
  bit          frame_cut = 0;
  int          trial_outcomes [4];
  longint      longest_access = 0;
  event        frame_started;
  realtime     frame_time;
  realtime     frame_out_first;
  realtime     frame_out_last;
  realtime     response_first;
  realtime     response_last;

  task automatic ring_send(input logic [7:0] bytes [$]);
    @(posedge ring_clk);
    frame_time = $realtime;
    -> frame_started;
    foreach (bytes[index]) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= bytes[index];
      @(posedge ring_clk);
    end
    ring_in_valid <= 1'b0;
    ring_in_data <= 8'h00;
  endtask

  function automatic void request_bytes(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                                        output logic [7:0] bytes [$]);
    bytes.delete();
    bytes.push_back(NODE_ID);
    bytes.push_back(8'd9);
    bytes.push_back(command);
    bytes.push_back(address[15:8]);
    bytes.push_back(address[7:0]);
    for (int index = 3; index >= 0; index--)
      bytes.push_back(data[8*index +: 8]);
  endfunction

  function automatic void passing_bytes(input logic [7:0] destination, input int length, output logic [7:0] bytes [$]);
    bytes.delete();
    bytes.push_back(destination);
    bytes.push_back(8'(length));
    for (int index = 2; index < length; index++)
      bytes.push_back(8'($urandom));
  endfunction

  // Receive frames leaving the node
  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (ring_rst_n === 1'b0) begin
      if (frame_out.size() > 0)
        frame_cut = 1;
    end
    else if (ring_out_valid === 1'b1) begin
      if (frame_out.size() == 0)
        frame_out_first = $realtime;
      frame_out_last = $realtime;
      frame_out.push_back(ring_out_data);
    end
    else if (frame_out.size() > 0) begin
      finish_frame();
    end
  end

  // Judge the ring output from the second clock of a reset, since at power-up no edge has yet reached the reset flops
  int ring_reset_clocks = 0;

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0)
      ring_reset_clocks++;
    else
      ring_reset_clocks = 0;
    if (ring_reset_clocks > 1 && ring_out_valid === 1'b1)
      fail("ring_out_valid high during the ring reset");
  end

  function automatic bit same_bytes(input logic [7:0] first [$], input logic [7:0] second [$]);
    if (first.size() != second.size())
      return 0;
    foreach (first[index])
      if (first[index] !== second[index])
        return 0;
    return 1;
  endfunction

  function automatic void finish_frame();
    response_t response;
    logic [7:0] expected [$];
    if (frame_cut) begin
      frame_cut = 0;
      frame_out.delete();
      return;
    end
    if (frame_out.size() < 2 || int'(frame_out[1]) != frame_out.size())
      fail($sformatf("ring frame of %0d bytes with length byte %0d", frame_out.size(),
                     frame_out.size() > 1 ? frame_out[1] : 0));
    else if (frame_out[0] == 8'h00) begin
      if (frame_out.size() != 9)
        fail($sformatf("response of %0d bytes", frame_out.size()));
      response.status = int'(frame_out[2]);
      response.address = {frame_out[3], frame_out[4]};
      response.data = {frame_out[5], frame_out[6], frame_out[7], frame_out[8]};
      responses.push_back(response);
      response_first = frame_out_first;
      response_last = frame_out_last;
    end
    else if (passing.size() == 0) begin
      fail($sformatf("passing frame to %h that was never sent", frame_out[0]));
    end
    else begin
      expected = passing.pop_front();
      if (!same_bytes(expected, frame_out))
        fail($sformatf("passing frame to %h changed on its way (%0d bytes, expected %0d)", frame_out[0],
                       frame_out.size(), expected.size()));
    end
    frame_out.delete();
  endfunction

  // Wait for one response, STATUS_NONE after the timeout
  task automatic wait_response(input logic [15:0] address, input int timeout, output int status,
                               output logic [31:0] data);
    response_t response;
    status = STATUS_NONE;
    data = 32'h0;
    for (int index = 0; index < timeout && responses.size() == 0; index++)
      @(posedge ring_clk);
    if (responses.size() == 0)
      return;
    response = responses.pop_front();
    status = response.status;
    data = response.data;
    if (response.address !== address)
      fail($sformatf("response for address %h to a request for %h", response.address, address));
    if (status != STATUS_DONE && data !== 32'h0)
      fail($sformatf("error response to %h carries data %h", address, data));
  endtask

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data, output int status,
                             output logic [31:0] read_data);
    logic [7:0] bytes [$];
    longint start;
    if (responses.size() != 0) begin
      fail($sformatf("stray response to %h before an access", responses[0].address));
      responses.delete();
    end
    request_bytes(write ? 8'h02 : 8'h01, address, write ? data : 32'h0, bytes);
    start = cycle;
    ring_send(bytes);
    wait_response(address, 200, status, read_data);
    if (status == STATUS_NONE)
      fail($sformatf("no response to the %s of %h", write ? "write" : "read", address));
    if (cycle - start > longest_access)
      longest_access = cycle - start;
  endtask

  // Repeat an access until the sample domain answers it
  task automatic ring_access_settled(input bit write, input logic [15:0] address, input logic [31:0] data,
                                     output logic [31:0] read_data);
    logic [7:0] bytes [$];
    int status;
    for (int attempt = 0; attempt < 8; attempt++) begin
      responses.delete();
      request_bytes(write ? 8'h02 : 8'h01, address, write ? data : 32'h0, bytes);
      ring_send(bytes);
      wait_response(address, 200, status, read_data);
      if (status == STATUS_DONE)
        return;
      repeat (20) @(posedge ring_clk);
    end
    fail($sformatf("access to %h never completed after a reset", address));
  endtask

  // Register and reference scoreboard

  logic [31:0] register_value [0:4];
  logic [31:0] reference_value [0:2047];
  bit          reference_written [0:2047];

  function automatic logic [31:0] register_mask(int address);
    case (address)
      0: return 32'hFFFF_FFFF;
      1: return 32'h0000_0001;
      2: return 32'h01FF_01FF;
      default: return 32'h0000_01FF;
    endcase
  endfunction

  function automatic logic [31:0] register_default(int address);
    case (address)
      0: return 32'h5043_4131;
      1: return 32'h0;
      2: return 32'h0020_0040;
      default: return 32'd256;
    endcase
  endfunction

  function automatic void scoreboard_reset_registers();
    for (int address = 0; address <= 4; address++)
      register_value[address] = register_default(address);
  endfunction

  function automatic bit tracked(logic [15:0] address);
    return (address <= ADDR_STATS_PULSES && address != ADDR_UNASSIGNED) ||
           (address >= ADDR_REFERENCE && address < ADDR_REFERENCE + 2048);
  endfunction

  function automatic logic [31:0] tracked_mask(logic [15:0] address);
    return address <= ADDR_STATS_PULSES ? register_mask(int'(address)) : 32'hFFFF_FFFF;
  endfunction

  function automatic logic [31:0] scoreboard_value(logic [15:0] address);
    if (address <= ADDR_STATS_PULSES)
      return register_value[address];
    return reference_value[address - ADDR_REFERENCE];
  endfunction

  function automatic bit scoreboard_known(logic [15:0] address);
    if (address <= ADDR_STATS_PULSES)
      return 1;
    return reference_written[address - ADDR_REFERENCE];
  endfunction

  function automatic void scoreboard_write(logic [15:0] address, logic [31:0] data);
    if (address == ADDR_ID)
      return;
    if (address <= ADDR_STATS_PULSES)
      register_value[address] = data & tracked_mask(address);
    else if (address >= ADDR_REFERENCE && address < ADDR_REFERENCE + 2048) begin
      reference_value[address - ADDR_REFERENCE] = data;
      reference_written[address - ADDR_REFERENCE] = 1;
    end
  endfunction

  task automatic check_scoreboard_word(input logic [15:0] address);
    logic [31:0] data;
    ring_access_settled(0, address, 0, data);
    if ((data & tracked_mask(address)) !== scoreboard_value(address))
      fail($sformatf("word %h reads %h, scoreboard holds %h", address, data, scoreboard_value(address)));
  endtask

  task automatic check_scoreboard();
    for (int address = 0; address <= 4; address++)
      if (tracked(16'(address)))
        check_scoreboard_word(16'(address));
    for (int word = 0; word < 2048; word++)
      if (reference_written[word])
        check_scoreboard_word(ADDR_REFERENCE + 16'(word));
  endtask

  // Read a word back and take it if it is one of the allowed values
  task automatic settle_word(input logic [15:0] address, input logic [31:0] allowed [$]);
    logic [31:0] data;
    bit ok;
    if (!tracked(address))
      return;
    ring_access_settled(0, address, 0, data);
    data &= tracked_mask(address);
    ok = 0;
    foreach (allowed[index])
      if ((allowed[index] & tracked_mask(address)) === data)
        ok = 1;
    if (address >= ADDR_REFERENCE && !reference_written[address - ADDR_REFERENCE] && allowed.size() == 1)
      ok = 1;
    if (!ok)
      fail($sformatf("word %h reads %h after a reset, which is none of the %0d allowed values", address, data,
                     allowed.size()));
    scoreboard_write(address, data);
  endtask

  // Resets

  task automatic pulse_clk_reset();
    #(clk_period * 0.3);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
  endtask

  // Check that the ring output fell with the reset, which asserts at once
  task automatic check_ring_quiet();
    #1;
    if (ring_out_valid !== 1'b0)
      fail("ring_out_valid still high 1 ns after ring_rst_n fell");
  endtask

  task automatic pulse_ring_reset();
    #(ring_period * 0.3);
    ring_rst_n = 1'b0;
    passing.delete();
    check_ring_quiet();
    repeat (3) @(posedge ring_clk);
    #(ring_period * 0.3);
    ring_rst_n = 1'b1;
  endtask

  // Drive samples in a process of their own
  // The main sequence starts it by an event, because the simulator's code for a fork in a
  // long initial block fails to compile when its functions are split.
  event traffic_start;
  bit sample_driver_done = 1'b0;

  initial begin
    @(traffic_start);
    sample_driver();
    sample_driver_done = 1'b1;
  end

  // Pulse the ring reset beside a sample reset
  event ring_reset_request;
  bit ring_reset_busy = 1'b0;

  initial begin
    forever begin
      @(ring_reset_request);
      pulse_ring_reset();
      ring_reset_busy = 1'b0;
    end
  end

  task automatic pulse_both_resets(input bit with_ring);
    if (with_ring) begin
      ring_reset_busy = 1'b1;
      -> ring_reset_request;
    end
    pulse_clk_reset();
    wait (!ring_reset_busy);
  endtask

  // Handshake phases
  // Phases are placed against an undisturbed access of the same kind, in ring periods after its frame's first edge. The
  // node raises the request at edge 11, and the ring side takes the answer three edges before the bench samples the
  // response's first byte. The acknowledge crosses two flops, so it rises in the ring period that ends two edges before
  // the answer, and no port shows where in that period.
  localparam int REQUEST_EDGE = 11;
  localparam int RESPONSE_LEAD = 3;
  localparam int PHASES = 6;
  localparam int PHASE_AFTER = 5;

  bit      timeline_known [4];
  real     answer_edge [4];
  real     response_end [4];
  int      phase_trials [PHASES];
  int      phase_outcomes [PHASES][4];
  real     phase_first [PHASES];
  real     phase_last [PHASES];
  int      trials_run = 0;
  int      trials_skipped = 0;
  realtime clk_reset_fall;
  realtime ring_reset_fall;

  always @(negedge rst_n)
    clk_reset_fall = $realtime;

  always @(negedge ring_rst_n)
    ring_reset_fall = $realtime;

  function automatic string phase_name(input int phase);
    case (phase)
      0: return "before the request";
      1: return "request up";
      2: return "acknowledge rising";
      3: return "acknowledge up";
      4: return "answer under way";
      default: return "after the answer";
    endcase
  endfunction

  function automatic string access_name(input bit write, input logic [15:0] address);
    string name;
    if (write)
      name = "write of ";
    else
      name = "read of ";
    if (address >= ADDR_REFERENCE)
      return {name, "a reference word"};
    return {name, "a register"};
  endfunction

  function automatic int handshake_phase(input int key, input real fall);
    if (fall < real'(REQUEST_EDGE))
      return 0;
    if (fall < answer_edge[key] - 3.0)
      return 1;
    if (fall < answer_edge[key] - 2.0)
      return 2;
    if (fall < answer_edge[key])
      return 3;
    if (fall < response_end[key])
      return 4;
    return PHASE_AFTER;
  endfunction

  // Time an undisturbed access of a trial's kind, writing the word's own value back
  task automatic time_handshake(input int key, input bit write, input logic [15:0] address);
    int status;
    logic [31:0] read_data;
    if (write && !scoreboard_known(address))
      fail($sformatf("no known value of %h to time a write with", address));
    ring_access(write, address, scoreboard_value(address), status, read_data);
    answer_edge[key] = $floor((response_first - frame_time) / ring_period + 0.5) - real'(RESPONSE_LEAD);
    response_end[key] = $floor((response_last - frame_time) / ring_period + 0.5);
    timeline_known[key] = 1;
    $display("handshake of a %s: request at ring edge %0d, answer at %0.0f, response out by %0.0f",
             access_name(write, address), REQUEST_EDGE, answer_edge[key], response_end[key]);
  endtask

  // One reset in a chosen clock of a read or write handshake
  // The reset falls after the given ring clocks from the frame's first edge and, for the sample domain's, the given
  // sample clocks after that. A trial past the last sample clock of a ring period at this run's periods is skipped.
  task automatic reset_trial(input int kind, input bit write, input logic [15:0] address, input logic [31:0] data,
                             input int ring_clocks, input int clocks);
    logic [7:0] bytes [$];
    logic [31:0] old_value;
    logic [31:0] read_data;
    logic [31:0] allowed [$];
    int status;
    int outcome;
    int key;
    int phase;
    real fall;
    bit clk_reset;
    bit ring_reset;
    clk_reset = (kind & RESET_KIND_CLK) != 0;
    ring_reset = (kind & RESET_KIND_RING) != 0;
    if (clk_reset && clocks > sample_clocks_per_ring()) begin
      trials_skipped++;
      return;
    end
    key = 2 * int'(write) + int'(address >= ADDR_REFERENCE);
    if (!timeline_known[key])
      time_handshake(key, write, address);
    old_value = scoreboard_value(address);
    repeat ($urandom_range(0, 7)) @(posedge clk);
    responses.delete();
    request_bytes(write ? 8'h02 : 8'h01, address, write ? data : 32'h0, bytes);

    // Send the request and reset at the chosen clock
    fork
      ring_send(bytes);
      begin
        @(frame_started);
        repeat (ring_clocks) @(posedge ring_clk);
        if (clk_reset) begin
          repeat (clocks) @(posedge clk);
          pulse_both_resets(ring_reset);
        end
        else begin
          pulse_ring_reset();
        end
      end
    join

    // Wait twice the longest access for the answer, which a ring reset loses for good
    wait_response(address, 60, status, read_data);
    outcome = status == STATUS_NONE ? 3 : (status == STATUS_IN_RESET ? 1 : (status == STATUS_DONE ? 0 : 2));
    trial_outcomes[outcome]++;

    // Place the reset's fall in the handshake
    fall = ((clk_reset ? clk_reset_fall : ring_reset_fall) - frame_time) / ring_period;
    phase = handshake_phase(key, fall);
    if (phase_trials[phase] == 0 || fall < phase_first[phase])
      phase_first[phase] = fall;
    if (phase_trials[phase] == 0 || fall > phase_last[phase])
      phase_last[phase] = fall;
    phase_trials[phase]++;
    phase_outcomes[phase][outcome]++;
    trials_run++;
    $display("reset trial %0d: %s %h, reset %0d ring and %0d sample clocks after the frame (%0.2f ring clocks): %s, %s",
             trials_run, access_name(write, address), address, ring_clocks, clocks, fall, phase_name(phase),
             status == STATUS_NONE ? "no answer" : $sformatf("answered 0x%02h", status));
    if (!ring_reset && status == STATUS_NONE)
      fail($sformatf("no response to an access to %h across a sample-domain reset", address));
    if (status != STATUS_NONE && status != STATUS_DONE && status != STATUS_IN_RESET)
      fail($sformatf("status %0d for an access to %h across a reset", status, address));
    repeat (30) @(posedge ring_clk);
    responses.delete();

    // A sample-domain reset returns the registers to their reset values
    if (clk_reset)
      scoreboard_reset_registers();
    if (!write) begin
      if (status == STATUS_DONE && tracked(address) && scoreboard_known(address)) begin
        if ((read_data & tracked_mask(address)) !== (old_value & tracked_mask(address)) &&
            !(clk_reset && address <= ADDR_STATS_PULSES &&
              (read_data & tracked_mask(address)) === register_default(int'(address))))
          fail($sformatf("read of %h across a reset gave %h, expected %h", address, read_data, old_value));
      end
      allowed = {scoreboard_value(address)};
    end
    else if (address <= ADDR_STATS_PULSES) begin
      if (clk_reset)
        allowed = {register_default(int'(address)), data};
      else if (status == STATUS_DONE)
        allowed = {data};
      else
        allowed = {old_value, data};
    end
    else begin
      if (status == STATUS_DONE)
        allowed = {data};
      else
        allowed = {old_value, data};
    end
    settle_word(address, allowed);
    if (clk_reset && address != ADDR_WINDOW)
      check_scoreboard_word(ADDR_WINDOW);
  endtask

  // Release or assert the ring reset at one byte of a frame
  task automatic ring_reset_at_byte(input int byte_index, input bit release_reset, input bit passing_frame,
                                    input logic [15:0] address, input logic [31:0] data);
    logic [7:0] bytes [$];
    logic [31:0] old_value;
    logic [31:0] allowed [$];
    int status;
    logic [31:0] read_data;
    old_value = scoreboard_value(address);
    responses.delete();
    if (passing_frame)
      passing_bytes(8'h33, 9, bytes);
    else
      request_bytes(8'h02, address, data, bytes);

    if (release_reset) begin
      @(posedge ring_clk);
      #(ring_period * 0.3);
      ring_rst_n = 1'b0;
        passing.delete();
      repeat (3) @(posedge ring_clk);
    end

    fork
      ring_send(bytes);
      begin
        @(frame_started);
        repeat (byte_index) @(posedge ring_clk);
        #(ring_period * 0.3);
        if (release_reset) begin
          ring_rst_n = 1'b1;
        end
        else begin
          ring_rst_n = 1'b0;
                passing.delete();
          check_ring_quiet();
          repeat (3) @(posedge ring_clk);
          #(ring_period * 0.3);
          ring_rst_n = 1'b1;
        end
      end
    join
    wait_response(address, 80, status, read_data);

    // A frame cut by the reset leaves nothing behind
    if (release_reset && status != STATUS_NONE)
      fail($sformatf("response to a frame whose start fell in the ring reset (byte %0d)", byte_index));
    if (!release_reset && byte_index < 9 && status != STATUS_NONE)
      fail($sformatf("response to a frame cut by the ring reset at byte %0d", byte_index));
    repeat (10) @(posedge ring_clk);
    if (passing_frame)
      return;
    if (!release_reset && byte_index >= 9)
      allowed = {old_value, data};
    else
      allowed = {old_value};
    settle_word(address, allowed);
  endtask

  // Release the ring reset a chosen number of edges before a frame starts. The reset ends at the second edge
  // after the release, and the node then needs one idle clock, so a frame first seen at the third edge is
  // ignored and one first seen at the fourth edge is served.
  task automatic ring_release_before_frame(input int lead, input logic [15:0] address, input logic [31:0] data);
    logic [7:0] bytes [$];
    logic [31:0] old_value;
    logic [31:0] allowed [$];
    int status;
    logic [31:0] read_data;
    old_value = scoreboard_value(address);
    request_bytes(8'h02, address, data, bytes);
    @(posedge ring_clk);
    #(ring_period * 0.3);
    ring_rst_n = 1'b0;
    passing.delete();
    repeat (3) @(posedge ring_clk);
    #(ring_period * 0.3);
    ring_rst_n = 1'b1;
    responses.delete();

    // Raise valid after edge lead + 1, away from the edge, so that edge lead + 2 is the first to see it
    repeat (lead + 1) @(posedge ring_clk);
    foreach (bytes[index]) begin
      #(ring_period * 0.2);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[index];
      @(posedge ring_clk);
    end
    #(ring_period * 0.2);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    wait_response(address, 80, status, read_data);
    if (lead < 2 && status != STATUS_NONE)
      fail($sformatf("response to a frame first seen %0d edges after the ring reset was released", lead + 2));
    if (lead >= 2 && status != STATUS_DONE)
      fail($sformatf("frame first seen %0d edges after the ring reset was released answered status %0d", lead + 2,
                     status));
    repeat (10) @(posedge ring_clk);
    allowed = {lead < 2 ? old_value : data};
    settle_word(address, allowed);
  endtask

  // Reset the sample domain in mid-traffic, with reference writes meanwhile
  task automatic clk_reset_in_traffic(input int kind, input bit with_writes, input int offset);
    logic [15:0] addresses [$];
    logic [31:0] old_values [$];
    logic [31:0] new_values [$];
    int statuses [$];
    fork
      begin
        if (with_writes) begin
          for (int index = 0; index < 6; index++) begin
            logic [15:0] address;
            logic [31:0] data;
            logic [31:0] read_data;
            int status;
            logic [7:0] bytes [$];
            address = ADDR_REFERENCE + 16'(64 + 5 * index + $urandom_range(0, 4));
            data = $urandom;
            addresses.push_back(address);
            old_values.push_back(scoreboard_value(address));
            new_values.push_back(data);
            responses.delete();
            request_bytes(8'h02, address, data, bytes);
            ring_send(bytes);
            wait_response(address, 200, status, read_data);
            statuses.push_back(status);
          end
        end
      end
      begin
        repeat (offset) @(posedge clk);
        pulse_both_resets((kind & RESET_KIND_RING) != 0);
      end
    join
    repeat (20) @(posedge ring_clk);
    responses.delete();
    scoreboard_reset_registers();
    checker_sync++;
    foreach (addresses[index]) begin
      logic [31:0] allowed [$];
      if (statuses[index] == STATUS_DONE)
        allowed = {new_values[index]};
      else
        allowed = {old_values[index], new_values[index]};
      settle_word(addresses[index], allowed);
    end
  endtask

  // Reset the sample domain alone between two beats of a record
  // The host's stream interface shares rst_n, so the checker drops the taken beat at the reset.
  task automatic reset_mid_record();
    int edges;
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!(m_axis_tvalid === 1'b1 && beats_in_record == 0 && m_axis_tdata[63:60] == 4'h1) && waited < 2000);
    if (waited >= 2000)
      fail("no window record waited at the output for the reset in mid-record");

    // Take beat 0 only
    ready_once = 1'b1;
    repeat (4) @(negedge clk);
    if (beats_in_record != 1 || m_axis_tvalid !== 1'b1 || m_axis_tready !== 1'b0)
      fail($sformatf("%0d beats taken and m_axis_tvalid %b before the reset, expected beat 1 waiting", beats_in_record,
                     m_axis_tvalid));

    // Reset with beat 1 waiting
    rst_n = 1'b0;
    #1;
    edges = 0;
    while (m_axis_tvalid === 1'b1 && edges < 4) begin
      @(posedge clk);
      #1;
      edges++;
    end
    $display("beat 0 of a window record taken, m_axis_tvalid fell %0d clk edges after rst_n with beat 1 untaken", edges);
    if (edges > 2)
      fail($sformatf("m_axis_tvalid still high %0d clk edges after rst_n fell", edges));
    repeat (4) @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    checker_sync++;
    scoreboard_reset_registers();
    ready_percent = 100;
    repeat (40) @(posedge clk);
    if (beats_in_record != 0)
      fail("a beat of the record cut by the reset reached the host after it");
  endtask

  // Power-on reset that ends before clk starts
  task automatic check_output_quiet(input string when);
    if (m_axis_tvalid !== 1'b0 || m_axis_tlast !== 1'b0)
      fail($sformatf("m_axis_tvalid %b and m_axis_tlast %b %s", m_axis_tvalid, m_axis_tlast, when));
  endtask

  // Read ID while clk is still, which the ring side answers at once with status 1
  task automatic access_without_clk(input string when);
    logic [7:0] bytes [$];
    int status;
    logic [31:0] read_data;
    responses.delete();
    request_bytes(8'h01, ADDR_ID, 32'h0, bytes);
    ring_send(bytes);
    wait_response(ADDR_ID, 30, status, read_data);
    if (status != STATUS_IN_RESET)
      fail($sformatf("read of ID %s answered status %0d within 30 ring clocks, expected 1", when, status));
  endtask

  task automatic power_on_reset();
    // Let both resets fall as the supply comes up
    // In simulation an asynchronous clear acts on the falling edge, which a reset low from time 0 lacks.
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #0.5;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #1;
    check_output_quiet("with rst_n low before clk has started");

    // Release the ring reset and access the block while clk is still
    repeat (4) @(posedge ring_clk);
    #(ring_period * 0.3);
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
    access_without_clk("with rst_n low and clk still");
    check_output_quiet("with rst_n low before clk has started");

    // End the reset while clk is still
    while ($realtime < POWER_ON_RESET_NS)
      @(posedge ring_clk);
    #(ring_period * 0.3);
    rst_n = 1'b1;
    $display("rst_n released at %0t, clk starts at %0.0f ns", $time, POWER_ON_CLOCK_NS);
    repeat (4) @(posedge ring_clk);
    access_without_clk("after the reset with clk still");
    check_output_quiet("after the reset with clk still");
    if (clk_started)
      fail("clk started before the accesses without clk were answered");

    // Judge the output from the first clk edge on
    wait (clk_started);
    reset_acted = 1'b1;
    repeat (8) @(posedge ring_clk);
  endtask

  // Minimum-length sample reset around a ring write
  // The bytes change a fifth of a period after each edge, so that every simulator takes them at the same edge, and the
  // request loads at edge 12. The reset falls so that this edge is the given edge after the fall (0 or less: before it),
  // with the two clocks at a random phase. A write that is answered 0x01 must leave the register at its reset value,
  // and one answered 0x00 must have landed, unless it was loaded before the fall and the reset then cleared it.
  localparam int SHORT_FIRST_EDGE = -3;
  localparam int SHORT_EDGES = 12;

  int short_done [SHORT_EDGES];
  int short_in_reset [SHORT_EDGES];

  task automatic short_reset_trial(input int load_edge);
    logic [7:0] bytes [$];
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] reset_value;
    logic [31:0] read_data;
    real fall_delay;
    int status;

    // Pick a register whose reset value differs from the write
    case ($urandom_range(0, 2))
      0: begin
        address = ADDR_WINDOW;
        data = {7'd0, 9'($urandom_range(33, 256)), 7'd0, 9'($urandom_range(32, 256))};
      end
      1: begin
        address = ADDR_CONTROL;
        data = 32'h1;
      end
      default: begin
        address = ADDR_STATS_PULSES;
        data = 32'($urandom_range(1, 255));
      end
    endcase
    reset_value = register_default(int'(address));
    request_bytes(8'h02, address, data, bytes);

    // Shift ring_clk against clk by a random part of its period
    @(posedge ring_clk);
    ring_stretch = ring_period * real'($urandom_range(0, 999)) / 1000.0;
    fall_delay = real'(12 - load_edge) * ring_period + ring_period * real'($urandom_range(20, 980)) / 1000.0;
    responses.delete();

    // Send the write and pulse rst_n for its minimum length
    @(posedge ring_clk);
    fork
      begin
        foreach (bytes[index]) begin
          #(ring_period * 0.2);
          ring_in_valid = 1'b1;
          ring_in_data = bytes[index];
          @(posedge ring_clk);
        end
        #(ring_period * 0.2);
        ring_in_valid = 1'b0;
        ring_in_data = 8'h00;
      end
      begin
        #(fall_delay);
        rst_n = 1'b0;
        #(4.0 * clk_period);
        rst_n = 1'b1;
      end
    join
    wait_response(address, 120, status, read_data);
    if (status == STATUS_NONE) begin
      fail($sformatf("no response to a write of %h loaded at edge %0d of a short reset", address, load_edge));
      return;
    end
    if (status != STATUS_DONE && status != STATUS_IN_RESET) begin
      fail($sformatf("write of %h loaded at edge %0d of a short reset answered status %0d", address, load_edge, status));
      return;
    end

    // Read the register back once the sample domain answers
    repeat (10) @(posedge ring_clk);
    ring_access_settled(0, address, 0, read_data);
    read_data &= tracked_mask(address);
    if (status == STATUS_IN_RESET) begin
      short_in_reset[load_edge - SHORT_FIRST_EDGE]++;
      if (read_data !== reset_value)
        fail($sformatf("write of %h to %h loaded at edge %0d of a short reset answered 0x01 but executed (reads %h)",
                       data, address, load_edge, read_data));
    end
    else begin
      short_done[load_edge - SHORT_FIRST_EDGE]++;
      if (read_data !== (data & tracked_mask(address)) && !(load_edge <= 0 && read_data === reset_value))
        fail($sformatf("write of %h to %h loaded at edge %0d of a short reset answered 0x00 but reads %h", data, address,
                       load_edge, read_data));
    end
    repeat ($urandom_range(0, 7)) @(posedge clk);
  endtask

  task automatic short_reset_run(input int trials);
    $display("short reset: %0d writes around a reset of %0.1f ns, loaded at ring edges %0d to %0d after its fall",
             trials, 4.0 * clk_period, SHORT_FIRST_EDGE, SHORT_FIRST_EDGE + SHORT_EDGES - 1);
    for (int trial = 0; trial < trials; trial++)
      short_reset_trial(SHORT_FIRST_EDGE + trial % SHORT_EDGES);
    for (int index = 0; index < SHORT_EDGES; index++)
      $display("short reset: load at edge %0d answered %0d done, %0d sample domain in reset", SHORT_FIRST_EDGE + index,
               short_done[index], short_in_reset[index]);
  endtask

  // Control thread

  task automatic drain(input int idle_wanted);
    int waited;
    waited = 0;
    forever begin
      @(posedge clk);
      waited++;
      skip_markers();
      if (drops_allowed && idle_clocks >= idle_wanted && beats_in_record == 0) begin
        while (tag_at(record_position) == TAG_RECORD) begin
          dropped_records++;
          record_position++;
        end
      end
      if (idle_clocks >= idle_wanted && beats_in_record == 0 && alternative_count == 0 &&
          tag_at(record_position) == TAG_DRAIN) begin
        record_position++;
        return;
      end
      if (waited > 200000) begin
        fail($sformatf("output did not drain, waiting at record line %0d", record_position));
        while (record_position < RECORD_DEPTH - 1 && tag_at(record_position) != TAG_DRAIN &&
               tag_at(record_position) != TAG_END)
          record_position++;
        if (tag_at(record_position) == TAG_DRAIN)
          record_position++;
        return;
      end
    end
  endtask

  task automatic check_drops();
    logic [31:0] data;
    int status;
    while (tag_at(record_position) == TAG_RECORD) begin
      dropped_records++;
      record_position++;
    end
    if (tag_at(record_position) != TAG_CHECKPOINT)
      fail($sformatf("no checkpoint at record line %0d", record_position));
    record_position++;
    ring_access(0, ADDR_DROP_COUNT, 0, status, data);
    if (data != 32'(dropped_records > 65535 ? 65535 : dropped_records))
      fail($sformatf("DROP_COUNT %0d, records missing %0d", data, dropped_records));
    ring_access(0, ADDR_STATUS, 0, status, data);
    if (data[8] != (dropped_records > 0))
      fail($sformatf("STATUS.record_dropped %0d with %0d records missing", data[8], dropped_records));
    $display("checkpoint: %0d records dropped whole, DROP_COUNT agrees", dropped_records);
    ring_access(1, ADDR_DROP_COUNT, 0, status, data);
    ring_access(1, ADDR_STATUS, 32'h100, status, data);
    dropped_records = 0;
  endtask

  task automatic check_sweep(input int attempts, input logic [15:0] address, input int first_step);
    int first_new;
    int count;
    string pattern;
    count = sweep_outcomes.size();
    pattern = "";
    first_new = -1;
    for (int index = count - attempts; index < count; index++) begin
      pattern = {pattern, sweep_outcomes[index] == 0 ? "o" : "n"};
      if (sweep_outcomes[index] == 1 && first_new < 0)
        first_new = index;
      if (sweep_outcomes[index] == 0 && first_new >= 0)
        fail("a read after the write returned the old word");
    end
    $display("collision sweep of word %0d, steps %0d to %0d (o old word, n new word): %s", address - ADDR_REFERENCE,
             first_step, first_step + attempts - 1, pattern);
    if (first_new <= count - attempts || first_new < 0)
      fail($sformatf("the sweep of word %0d did not reach the clock where the write meets the read",
                     address - ADDR_REFERENCE));
    else
      $display("collision word %0d switches from the old to the new word at step %0d", address - ADDR_REFERENCE,
               first_step + first_new - (count - attempts));
  endtask

  // Report the handshake phases that the reset trials hit, each of which a sweep must reach
  task automatic report_phases();
    $display("reset trials: %0d run, %0d skipped past the last sample clock of a ring period", trials_run,
             trials_skipped);
    for (int phase = 0; phase < PHASES; phase++) begin
      if (phase_trials[phase] == 0) begin
        fail($sformatf("no reset trial in the phase %s", phase_name(phase)));
        continue;
      end
      $display("reset phase %s: %0d trials from %0.2f to %0.2f ring clocks after the frame, %0d done, %0d in reset, %0d lost",
               phase_name(phase), phase_trials[phase], phase_first[phase], phase_last[phase],
               phase_outcomes[phase][0], phase_outcomes[phase][1], phase_outcomes[phase][3]);
    end
  endtask

  // Hold the rms of a position's residual phase to a limit in hundredths of a degree
  task automatic check_spread(input logic [15:0] address, input int pulses, input int limit);
    int status;
    logic [31:0] sum;
    logic [31:0] square;
    real rms;
    ring_access(0, address, 0, status, sum);
    ring_access(0, address + 16'd1, 0, status, square);
    rms = $sqrt(real'(square) / real'(pulses)) * 360.0 / 4096.0;
    $display("position %0d: residual phase sum %0d, rms %0.2f degrees over %0d pulses", (address & 16'hFF) >> 1,
             $signed(sum), rms, pulses);
    if (rms * 100.0 > real'(limit))
      fail($sformatf("position %0d reports an rms phase of %0.2f degrees, above %0.2f", (address & 16'hFF) >> 1, rms,
                     real'(limit) / 100.0));
  endtask

  task automatic control_thread();
    int position;
    logic [111:0] word;
    logic [7:0] op;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    int argument;
    int status;
    logic [31:0] read_data;
    logic [7:0] bytes [$];
    position = 0;
    forever begin
      word = control_memory[position];
      control_position = position;
      position++;
      op = word[111:104];
      address = word[103:88];
      data = word[87:56];
      mask = word[55:24];
      argument = int'(word[23:0]);
      case (op)
        OP_WRITE, OP_WRITE_BAD: begin
          // Start a timed write its ring clocks ahead of the sample clock at which it should land
          if (argument[23])
            repeat (int'(argument[15:0]) - sample_clocks(int'(argument[22:16]))) @(posedge clk);
          ring_access(1, address, data, status, read_data);
          if (op == OP_WRITE && status != STATUS_DONE)
            fail($sformatf("write of %h to %h answered status %0d", data, address, status));
          if (op == OP_WRITE_BAD && status != STATUS_BAD_ADDRESS)
            fail($sformatf("write to %h answered status %0d, expected bad address", address, status));
          if (op == OP_WRITE && status == STATUS_DONE)
            scoreboard_write(address, data);
        end
        OP_READ, OP_READ_BAD: begin
          ring_access(0, address, 0, status, read_data);
          if (op == OP_READ && (status != STATUS_DONE || (read_data & mask) !== data))
            fail($sformatf("read of %h gave status %0d data %h, expected %h", address, status, read_data & mask, data));
          if (op == OP_READ_BAD && status != STATUS_BAD_ADDRESS)
            fail($sformatf("read of %h answered status %0d, expected bad address", address, status));
        end
        OP_READ_ANY: begin
          bit ok;
          ring_access(0, address, 0, status, read_data);
          ok = 0;
          for (int index = 0; index < argument; index++) begin
            if (control_memory[position][87:56] === read_data)
              ok = 1;
            position++;
          end
          if (status != STATUS_DONE || !ok)
            fail($sformatf("read of %h during a run gave %h, not a sum over any count of pulses", address, read_data));
        end
        OP_READ_SCOREBOARD: check_scoreboard_word(address);
        OP_WAIT_MARK: wait (sample_mark >= argument);
        OP_POST_MARK: control_mark = argument;
        OP_WAIT_CLK: repeat (argument) @(posedge clk);
        OP_WAIT_RING: repeat (argument) @(posedge ring_clk);
        OP_READY: ready_percent = int'(data);
        OP_DRAIN: drain(argument);
        OP_PASS: begin
          passing_bytes(address[7:0], argument, bytes);
          passing.push_back(bytes);
          ring_send(bytes);
        end
        OP_READ_PASS: begin
          logic [7:0] frame [$];
          request_bytes(8'h01, address, 0, bytes);
          passing_bytes(8'(argument >> 16), argument & 8'hFF, frame);
          if (responses.size() != 0)
            fail("stray response before a read");
          ring_send(bytes);
          passing.push_back(frame);
          ring_send(frame);
          wait_response(address, 200, status, read_data);
          if (status != STATUS_DONE || (read_data & mask) !== data)
            fail($sformatf("read of %h beside a passing frame gave status %0d data %h", address, status, read_data));
        end
        OP_READ_TRAIN: begin
          // Send passing frames back to back, so that the response is inserted in the train and the rest queue
          logic [7:0] frame [$];
          request_bytes(8'h01, address, 0, bytes);
          if (responses.size() != 0)
            fail("stray response before a read");
          ring_send(bytes);
          for (int index = 0; index < (argument & 8'hFF); index++) begin
            passing_bytes(8'(argument >> 16), $urandom_range(3, 16), frame);
            passing.push_back(frame);
            ring_send(frame);
          end
          wait_response(address, 200, status, read_data);
          if (status != STATUS_DONE || (read_data & mask) !== data)
            fail($sformatf("read of %h within a train of passing frames gave status %0d data %h", address, status,
                           read_data));
          repeat (20) @(posedge ring_clk);
          if (passing.size() != 0)
            fail($sformatf("%0d passing frames of a train never left the node", passing.size()));
        end
        OP_BAD_FRAME: begin
          request_bytes(8'h02, address, data, bytes);
          case (argument)
            0: bytes[1] = 8'd10;
            1: void'(bytes.pop_back());
            2: bytes.push_back(8'h77);
            3: bytes[2] = 8'h03;
            4: bytes[2] = 8'h00;
            default: begin
              // Run 16 bytes past a whole request and repeat its last 8 bytes there, so a byte counter that
              // wrapped would take the frame as a request of 9 bytes
              repeat (8) bytes.push_back(8'($urandom));
              for (int index = 1; index <= 8; index++)
                bytes.push_back(bytes[index]);
            end
          endcase
          responses.delete();
          ring_send(bytes);
          wait_response(address, 80, status, read_data);
          if ((argument == 3 || argument == 4) && status != STATUS_BAD_COMMAND)
            fail($sformatf("bad command answered status %0d", status));
          if ((argument < 3 || argument > 4) && status != STATUS_NONE)
            fail($sformatf("frame of the wrong length (case %0d) answered status %0d", argument, status));
        end
        OP_CHECK_SCOREBOARD: check_scoreboard();
        OP_CHECK_DROPS: check_drops();
        OP_CHECK_REGISTERS: begin
          for (int register = 0; register <= 4; register++)
            if (tracked(16'(register)))
              check_scoreboard_word(16'(register));
        end
        OP_RESET_TRIAL: reset_trial(argument & 3, argument[2], address, data, (argument >> 8) & 8'hFF,
                                    (argument >> 16) & 8'hFF);
        OP_RING_RESET_FRAME: begin
          if (argument[6])
            ring_release_before_frame(argument & 4'hF, address, data);
          else
            ring_reset_at_byte(argument & 4'hF, argument[4], argument[5], address, data);
        end
        OP_CLK_RESET_TRAFFIC: clk_reset_in_traffic(argument & 3, argument[4], (argument >> 8) & 16'hFFFF);
        OP_RESET_MID_RECORD: reset_mid_record();
        OP_TEST_MODE: begin
          repeat (4) @(posedge ring_clk);
          test_mode = data[0];
          repeat (4) @(posedge ring_clk);
        end
        OP_COHERENT: coherent_amplitude = int'(data);
        OP_SWEEP_CHECK: check_sweep(argument, address, int'(data));
        OP_CHECK_SPREAD: check_spread(address, argument, int'(data));
        OP_FIGURES: begin
          if (argument == 1)
            $display("FIGURE longest_ring_access_clk %0d", longest_access);
          else if (last_valid_cycle > first_valid_cycle)
            $display("FIGURE throughput_pct %0d", 100 * samples_accounted / (last_valid_cycle - first_valid_cycle + 1));
        end
        OP_END: return;
        default: begin
          fail($sformatf("bad control step %h at %0d", word, position - 1));
          return;
        end
      endcase
    end
  endtask

  // Watchdog
  initial begin
    longint limit_ns;
    limit_ns = 4_000_000;
    #1;
    if (test_name == "collision" || test_name == "stats")
      limit_ns = 12_000_000;
    #(limit_ns);
    $display("ERROR: watchdog at %0d ns, sample mark %0d, control mark %0d, record line %0d", limit_ns, sample_mark,
             control_mark, record_position);
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog");
  end

  // Run
  initial begin
    string folder;
    int short_trials;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    folder = {"tests/cases/", test_name, "/"};
    $readmemh({folder, "samples.hex"}, sample_memory);
    $readmemh({folder, "control.hex"}, control_memory);
    $readmemh({folder, "records.hex"}, record_memory);
    drops_allowed = test_name == "backpressure";
    scoreboard_reset_registers();
    for (int word = 0; word < 2048; word++)
      reference_written[word] = 0;
    $timeformat(-9, 0, " ns", 0);
    $display("run %s, clk period %0.3f ns", test_name, clk_period);

    // Quiet inputs and both resets
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 32'h0;
    s_axis_tuser = 2'b00;
    m_axis_tready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    if (test_name == "power_on") begin
      power_on_reset();
    end
    else begin
      repeat (8) @(posedge clk);
      #(clk_period * 0.3);
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      repeat (8) @(posedge ring_clk);
    end

    -> traffic_start;
    control_thread();
    wait (sample_driver_done);

    // Final checks
    skip_markers();
    if (errors == 0 && tag_at(record_position) != TAG_END)
      fail($sformatf("expected records left from line %0d", record_position));

    // Short resets after the case, with no record left to lose
    if ($value$plusargs("short_reset=%d", short_trials))
      short_reset_run(short_trials);
    $display("records checked %0d, cycles %0d", records_checked, cycle);
    if (trial_outcomes[0] + trial_outcomes[1] + trial_outcomes[3] > 0)
      $display("reset trials answered: %0d done, %0d sample domain in reset, %0d lost with the ring reset",
               trial_outcomes[0], trial_outcomes[1], trial_outcomes[3]);
    if (trials_run > 0)
      report_phases();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "testbench found %0d errors", errors);
    end
    $finish;
  end

endmodule
