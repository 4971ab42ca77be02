// Clocks, mux output phases and the control digest

  // Keep edge times in femtoseconds and round each edge to the picosecond, so that clocks a few
  // tens of ppm apart drift against each other as they would in silicon.
  bit [CLOCKS-1:0] clock_level = '0;
  longint clock_period_fs [CLOCKS];
  longint clock_phase_fs [CLOCKS];
  bit clock_running [CLOCKS];
  bit clocks_started = 1'b0;

  for (genvar index = 0; index < CLOCKS; index++) begin : g_clock
    initial begin
      longint edge_fs;
      wait (clocks_started);
      edge_fs = clock_phase_fs[index];
      forever begin
        if (!clock_running[index]) begin
          clock_level[index] = 1'b0;
          wait (clock_running[index]);
          edge_fs = $time * 1000 + clock_period_fs[index] / 2;
        end
        #((edge_fs + 500) / 1000 - $time);
        clock_level[index] = 1'b1;
        edge_fs += clock_period_fs[index] / 2;
        #((edge_fs + 500) / 1000 - $time);
        clock_level[index] = 1'b0;
        edge_fs += clock_period_fs[index] - clock_period_fs[index] / 2;
      end
    end
  end

  // Measure every phase of each mux output once armed
  wire [WATCHED-1:0] mux_clock;
  `include "gate_probes.svh"

  bit phase_armed = 1'b0;
  longint mux_rise_ps [WATCHED];
  longint mux_fall_ps [WATCHED];
  longint min_high_ps [WATCHED];
  longint min_low_ps [WATCHED];
  longint last_high_ps [WATCHED];
  longint last_low_ps [WATCHED];
  longint mux_edges [WATCHED];

  initial begin
    for (int index = 0; index < WATCHED; index++) begin
      mux_rise_ps[index] = -1;
      mux_fall_ps[index] = -1;
      min_high_ps[index] = 1000000;
      min_low_ps[index] = 1000000;
      last_high_ps[index] = 0;
      last_low_ps[index] = 0;
      mux_edges[index] = 0;
    end
  end

  for (genvar index = 0; index < WATCHED; index++) begin : g_watch
    always @(posedge mux_clock[index]) begin
      if (phase_armed) begin
        if (mux_fall_ps[index] >= 0) begin
          last_low_ps[index] = $time - mux_fall_ps[index];
          if (last_low_ps[index] < min_low_ps[index])
            min_low_ps[index] = last_low_ps[index];
        end
        mux_edges[index]++;
        mux_rise_ps[index] = $time;
      end
    end

    always @(negedge mux_clock[index]) begin
      if (phase_armed) begin
        if (mux_rise_ps[index] >= 0) begin
          last_high_ps[index] = $time - mux_rise_ps[index];
          if (last_high_ps[index] < min_high_ps[index])
            min_high_ps[index] = last_high_ps[index];
        end
        mux_edges[index]++;
        mux_fall_ps[index] = $time;
      end
    end
  end

  // Fold control outputs and their times into one digest, so that runs from different initial
  // register states can be compared. Verilator has no X, so a value that depends on an
  // uninitialized register shows up as a difference between two such runs.
  longint unsigned control_digest = 64'hCBF29CE484222325;

  function automatic void fold(longint unsigned value);
    control_digest = (control_digest ^ value) * 64'h100000001B3;
    control_digest ^= control_digest >> 29;
  endfunction
