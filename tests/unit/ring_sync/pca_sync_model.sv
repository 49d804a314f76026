// Two-flop synchronizer with late capture

`timescale 1ns/1ps

package pca_sync_model;

  // Late captures of every synchronizer, for the bench to report
  string late_names [$];
  int    late_total = 0;
  int    near_total = 0;

  // Directed captures
  // While directed is set, a synchronizer named in forced_window takes every change within its window
  // one clock late, and every other one behaves as two plain flops.
  bit    directed = 1'b0;
  real   forced_window [string];

endpackage

module pca_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  string       instance_name;
  logic        first_stage;
  logic        last_value;
  logic        old_value;
  realtime     changed_at = -1.0e9;
  realtime     late_change = -2.0e9;
  real         window_ns = 2.5;
  int          late_percent = 50;
  int unsigned random_state;
  int          near_count = 0;
  int          late_count = 0;

  // Seed each instance apart from the others
  initial begin
    int    seed;
    string name;
    seed = 1;
    name = $sformatf("%m");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sync_window_ns=%f", window_ns));
    void'($value$plusargs("sync_late_percent=%d", late_percent));
    random_state = 32'h9E3779B9 ^ (32'(seed) * 32'd2654435761);
    for (int index = 0; index < name.len(); index++) begin
      random_state = (random_state ^ 32'(name.getc(index))) * 32'd16777619;
    end
    if (random_state == 32'd0) begin
      random_state = 32'd1;
    end
    last_value = d;
  end

  // Name the instance for directed captures
  initial begin
    instance_name = $sformatf("%m");
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Note the time and the old value of each change
  always @(d) begin
    old_value = last_value;
    last_value = d;
    changed_at = $realtime;
  end

  // Sample the foreign signal twice
  // A change closer to the edge than the window may be taken one clock late, as a first stage that
  // resolves to the old value would take it. A change is taken late once at most, and never after
  // the first stage has taken it, so the stage moves only forward even with a window over one period.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      first_stage <= RESET_VALUE;
      q           <= RESET_VALUE;
    end else if (pca_sync_model::directed) begin
      first_stage <= d;
      if (pca_sync_model::forced_window.exists(instance_name) &&
          $realtime - changed_at < pca_sync_model::forced_window[instance_name] &&
          d !== old_value && first_stage === old_value && late_change != changed_at) begin
        first_stage <= old_value;
        late_change = changed_at;
        pca_sync_model::late_names.push_back($sformatf("%m at %0.3f ns", $realtime));
      end
      q <= first_stage;
    end else begin
      first_stage <= d;
      if ($realtime - changed_at < window_ns && d !== old_value && first_stage === old_value && late_change != changed_at) begin
        near_count++;
        pca_sync_model::near_total++;
        if (next_random() % 100 < late_percent) begin
          first_stage <= old_value;
          late_change = changed_at;
          late_count++;
          pca_sync_model::late_total++;
          pca_sync_model::late_names.push_back($sformatf("%m at %0.3f ns", $realtime));
        end
      end
      q <= first_stage;
    end
  end

  final begin
    $display("sync model %m: %0d captures within %0.2f ns of a change, %0d taken late", near_count, window_ns, late_count);
  end

endmodule
