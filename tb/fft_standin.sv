`timescale 1ns / 1fs

module fft_standin (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic        smp_first,
  input  longint      seed,
  input  int          latency,
  input  int          gap_per_mille,
  input  logic        orphan,
  input  int          junk_cycles,
  input  logic        full_scale,
  output logic [63:0] bin_data,
  output logic        bin_valid,
  output logic        bin_first,
  output longint      frames_whole,
  output longint      frames_dropped,
  output longint      spectra_sent,
  output logic        busy
);

  import dts_ref_pkg::*;

  longint cycle = 0;
  int frame_count = 0;
  bit in_frame = 0;
  longint ready_time[$];
  bit sending = 0;
  int bin_cycle = 0;
  longint serial = 0;
  logic orphan_seen = 0;
  bit orphan_due = 0;
  int junk_left = 0;
  bit was_reset = 1;
  rng_t gaps;

  // most parts at -128 and the rest within 16 of either end, so that sums keep their low bits
  function automatic logic [63:0] near_full_scale(logic [63:0] word);
    logic [63:0] shaped;
    logic [7:0] draw;
    for (int part = 0; part < 8; part++) begin
      draw = word[8*part+:8];
      if (draw[7:5] != 3'd0) shaped[8*part+:8] = 8'h80;
      else if (draw[4]) shaped[8*part+:8] = 8'h7F - {4'd0, draw[3:0]};
      else shaped[8*part+:8] = 8'h80 + {4'd0, draw[3:0]};
    end
    return shaped;
  endfunction

  initial begin
    gaps = new(77);
    bin_data = '0;
    bin_valid = 0;
    bin_first = 0;
    frames_whole = 0;
    frames_dropped = 0;
    spectra_sent = 0;
    busy = 0;
  end

  // the FFT is reset with rst_n
  always @(negedge rst_n) begin
    bin_valid <= 0;
    bin_first <= 0;
  end

  always @(posedge core_clk) begin
    bit emit;

    cycle <= cycle + 1;
    if (!rst_n) begin
      ready_time.delete();
      in_frame = 0;
      frame_count = 0;
      sending = 0;
      bin_valid <= 0;
      bin_first <= 0;
      was_reset = 1;
      busy <= 0;
      orphan_due = 0;
      orphan_seen = orphan;
    end else begin
      if (was_reset) begin
        junk_left = junk_cycles;
        was_reset = 0;
      end
      if (orphan != orphan_seen) begin
        orphan_seen = orphan;
        orphan_due = 1;
      end

      // frames at the sample port
      if (smp_valid) begin
        if (smp_first) begin
          if (in_frame) frames_dropped <= frames_dropped + 1;
          in_frame = 1;
          frame_count = 0;
        end
        if (in_frame) begin
          frame_count++;
          if (frame_count == FRAME_STEPS) begin
            ready_time.push_back(cycle + longint'(latency));
            frames_whole <= frames_whole + 1;
            in_frame = 0;
          end
        end
      end

      // spectra, one per whole frame, in order
      if (!sending && orphan_due) begin
        orphan_due = 0;
        junk_left = 0;
        sending = 1;
        serial++;
        bin_cycle = 0;
      end else if (!sending && ready_time.size() > 0 && ready_time[0] <= cycle) begin
        void'(ready_time.pop_front());
        junk_left = 0;
        sending = 1;
        serial++;
        bin_cycle = 0;
      end

      emit = sending && !(gap_per_mille > 0 && bin_cycle > 0 && gaps.chance(gap_per_mille));
      if (emit) begin
        bin_valid <= 1;
        bin_first <= (bin_cycle == 0);
        bin_data <= full_scale ? near_full_scale(mix64(mix64(seed + serial) + 64'(bin_cycle))) :
                                 mix64(mix64(seed + serial) + 64'(bin_cycle));
        bin_cycle++;
        if (bin_cycle == FRAME_STEPS) begin
          sending = 0;
          spectra_sent <= spectra_sent + 1;
        end
      end else if (!sending && junk_left > 0) begin
        // bins before the first bin_first after reset
        junk_left--;
        bin_valid <= 1;
        bin_first <= 0;
        bin_data <= gaps.next();
      end else begin
        bin_valid <= 0;
        bin_first <= 0;
        bin_data <= gaps.next();
      end
      busy <= sending || ready_time.size() > 0 || orphan_due;
    end
  end

endmodule
