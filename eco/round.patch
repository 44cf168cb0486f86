diff --git a/model/README.rst b/model/README.rst
index a949843..8937fe8 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -20,6 +20,11 @@ one-octant tables with the octant edge taken from C. ``fft`` returns the
 output positions in emission order, and position p holds bin bitrev12(p).
 Every clamp that changes a value sets the frame's overflow flag.
 
+``magnitude`` forms p = re^2 + im^2 of each FFT output (at most 2^31) and
+rounds it half up at the shift s = MAG_SHIFT before the limit, so the power is
+min((p >> s) + p[s-1], 2^24 - 1) for s of 1 to 15 and min(p, 2^24 - 1) for
+s = 0. A value that rounds up to 2^24, which needs s of 6 or less, is limited.
+
 The model does not time anything. It says which averages a capture emits and
 what they contain, but not in which cycle, and it does not model the result
 FIFO, drops or marker beats.
@@ -47,9 +52,20 @@ It prints one line per check and ends with ``SELF-TEST PASS`` or
 * with shifts 0xFFF the integer FFT lies within 2 LSB rms of the exact
   transform, with a mean error near +0.5 LSB (every shifted stage rounds half
   up);
+* on 256 averaged spectra of noise at 68 LSB rms, whose bins hold about
+  1.7 LSB at s = 7, the mean error of the averaged bins against p / 2^s is
+  printed for truncation (about -0.44 LSB) and for rounding (about
+  -0.003 LSB), and the rounding error must stay within the bound that the
+  self-test prints (the expected residual plus five standard errors);
 * hand-worked values for the window, the W8 clamp of (32752, 32752), -j of
-  -32768, a constant and a tone frame, the power saturation, the beat map, the
-  histogram bins and their saturation, and short spectrum and RxMER sequences.
+  -32768, a constant and a tone frame, the power saturation, ties at s = 7 and
+  s = 15, the limit of a value that rounds up to 2^24 at s = 6, the beat map,
+  the histogram bins and their saturation, and short spectrum and RxMER
+  sequences.
+
+The expected residual is not zero, because the sums of two integer squares do
+not fill the residues mod 2^s evenly. The self-test computes it for Gaussian
+integer components at the measured level, and it takes about a second in all.
 
 To regenerate the test cases, run this from the repository root:
 
@@ -57,7 +73,7 @@ To regenerate the test cases, run this from the repository root:
 
    python3 model/gen_cases.py
 
-It takes under a second and writes ``tests/cases/``. The seeds are fixed, so
+It takes a few seconds and writes ``tests/cases/``. The seeds are fixed, so
 the files change only when the model or the generator changes (or when a new
 numpy release changes its PCG64 streams).
 
@@ -202,3 +218,57 @@ Cases
      - one impulse per frame near the middle, each past full scale in
        magnitude at an angle that only the group 2 twiddle turns onto a limit,
        so that rotation is the only one to clamp; the generator checks this
+   * - ``round15``
+     - 6
+     - 0x000
+     - 15
+     - two impulses per frame, which spread the bins over a wide range of
+       powers; the six frames with the most ties at s = 15 are kept out of 256
+       drawn
+   * - ``round7``
+     - 6
+     - 0x000
+     - 7
+     - the samples of ``round15`` at s = 7, for ties at s = 7 and for a SCALE
+       write between the two settings during a capture
+   * - ``limit``
+     - 4
+     - 0x000
+     - 6
+     - one impulse per frame near the middle at a window output of about
+       32768, so every bin lies near p = 2^30; frames are drawn until four
+       without a clamp hold bins that round up to 2^24 and are limited
+
+Special bins
+------------
+
+The generator counts, for every case, the bins that the rounding and the
+limit treat specially, prints the counts and stops with an error when a case
+holds fewer than its least count below. A regenerated case set that has lost
+them therefore fails.
+
+.. list-table::
+   :header-rows: 1
+
+   * - kind
+     - rule for p and s
+     - least counts
+   * - ties
+     - p mod 2^s = 2^(s-1) and p >> s below 2^24 - 1
+     - ``round15`` 16, ``round7`` 100, ``limit`` 100, ``impulse`` 500,
+       ``fullscale`` 500
+   * - rounded up
+     - p[s-1] = 1 and p >> s below 2^24 - 1
+     - ``round15`` 5,000, ``round7`` 5,000
+   * - limited
+     - p >> s = 2^24 - 1 and p[s-1] = 1
+     - ``limit`` 8
+   * - saturated
+     - a power of 2^24 - 1
+     - ``limit`` 1,000, ``fullscale`` 4,000
+   * - below
+     - a power below 2^24 - 1
+     - ``limit`` 1,000, ``noise`` 30,000
+
+The s = 0 cases (``noise`` and ``clamp``) have no rounding, so their powers are
+min(p, 2^24 - 1) as before.
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 0ce25d1..0a26110 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -143,6 +143,56 @@ def clamp_steps(samples_i, samples_q, coef, shifts, table):
     return steps
 
 
+def full_power(samples_i, samples_q, shifts):
+    """re^2 + im^2 of each bin before the shift, one row per frame, and the overflow flag of each frame."""
+    re, im = model.window(samples_i, samples_q, model.window_coefficients())
+    re, im, overflow = model.fft(re, im, shifts, model.octant_table(N))
+    return model.to_bin_order(re * re + im * im), overflow
+
+
+def impulse_frames(positions, values):
+    samples_i = np.zeros((len(positions), N), dtype=np.int64)
+    samples_q = np.zeros((len(positions), N), dtype=np.int64)
+    for row, (position, value) in enumerate(zip(positions, values)):
+        np.add.at(samples_i[row], position, np.real(value).round().astype(np.int64))
+        np.add.at(samples_q[row], position, np.imag(value).round().astype(np.int64))
+    return np.clip(samples_i, -2048, 2047), np.clip(samples_q, -2048, 2047)
+
+
+def round_case(rng):
+    # Two impulses per frame without shifts spread the bins over a wide range
+    # of powers. A tie at shift 15 needs both components to be multiples of
+    # 128, which about one frame in eight holds, so keep the six frames with
+    # the most ties.
+    candidates = 256
+    positions = rng.integers(1024, 3072, (candidates, 2))
+    values = rng.uniform(100, 1000, (candidates, 2)) * np.exp(1j * rng.uniform(0, 2 * np.pi, (candidates, 2)))
+    samples_i, samples_q = impulse_frames(positions, values)
+    power, overflow = full_power(samples_i, samples_q, 0x000)
+    ties = np.count_nonzero(power % (1 << 15) == 1 << 14, axis=1)
+    ties[overflow] = -1
+    chosen = np.sort(np.argsort(-ties, kind="stable")[:6])
+    return [(samples_i[row], samples_q[row]) for row in chosen]
+
+
+def limit_case(rng):
+    # An impulse near the middle at a window output of about 32768 puts every
+    # bin near p = 2^30. At shift 6 a bin whose p lies in 2^30 - 32 to
+    # 2^30 - 1 rounds up to 2^24 and must be limited to 2^24 - 1. Search
+    # until four frames without a clamp hold such a bin.
+    coef = model.window_coefficients()
+    frames = []
+    while len(frames) < 4:
+        positions = rng.integers(2040, 2056, (64, 1))
+        weight = coef[np.minimum(positions, N - 1 - positions)] / 65535.0
+        radius = 2048.0 / weight * rng.uniform(0.9999, 1.0001, (64, 1))
+        samples_i, samples_q = impulse_frames(positions, radius * np.exp(1j * rng.uniform(0, 2 * np.pi, (64, 1))))
+        power, overflow = full_power(samples_i, samples_q, 0x000)
+        limited = np.any(((power >> 6) == model.POWER_MAX) & ((power >> 5) & 1 == 1), axis=1) & ~overflow
+        frames += [(samples_i[row], samples_q[row]) for row in np.nonzero(limited)[0]]
+    return frames[:4]
+
+
 def hist_case(rng):
     frames = []
 
@@ -189,25 +239,61 @@ SPECTRUM_CASES = [
     ("impulse", impulse_case, 0x000, 6, 17),
     ("hist", hist_case, 0xDF7, 12, 15),
     ("clamp", clamp_case, 0xFC0, 0, 18),
+    ("round15", round_case, 0x000, 15, 19),
+    ("round7", round_case, 0x000, 7, 19),
+    ("limit", limit_case, 0x000, 6, 20),
 ]
 
+# Least number of bins of each kind that a case must hold
+SPECIAL_BINS = {
+    "noise": {"below": 30000},
+    "fullscale": {"ties": 500, "saturated": 4000},
+    "impulse": {"ties": 500},
+    "round15": {"ties": 16, "rounded up": 5000},
+    "round7": {"ties": 100, "rounded up": 5000},
+    "limit": {"limited": 8, "ties": 100, "saturated": 1000, "below": 1000},
+}
+
 
 # Writers
 
+def special_bins(samples_i, samples_q, shifts, mag_shift):
+    """Bins of each kind that the rounding and the limit treat specially."""
+    power, _ = full_power(samples_i.reshape(-1, N), samples_q.reshape(-1, N), shifts)
+    shifted = power >> mag_shift
+    half = (power >> (mag_shift - 1)) & 1 if mag_shift > 0 else np.zeros_like(power)
+    low = power & ((1 << mag_shift) - 1)
+    return {
+        "ties": np.count_nonzero((mag_shift > 0) & (low == 1 << max(mag_shift - 1, 0)) & (shifted < model.POWER_MAX)),
+        "rounded up": np.count_nonzero((half == 1) & (shifted < model.POWER_MAX)),
+        "limited": np.count_nonzero((half == 1) & (shifted == model.POWER_MAX)),
+        "saturated": np.count_nonzero(np.minimum(shifted + half, model.POWER_MAX) == model.POWER_MAX),
+        "below": np.count_nonzero(shifted + half < model.POWER_MAX),
+    }
+
+
 def write_spectrum_case(name, frames, shifts, mag_shift, coef, table):
     samples_i = np.concatenate([frame[0] for frame in frames]).astype(np.int64)
     samples_q = np.concatenate([frame[1] for frame in frames]).astype(np.int64)
+    assert np.all((samples_i >= -2048) & (samples_i < 2048) & (samples_q >= -2048) & (samples_q < 2048)), name
     powers, overflow = model.spectrum_power(samples_i, samples_q, coef, shifts, mag_shift, table)
-    counts = model.histogram(samples_i, samples_q)
+    counts = special_bins(samples_i, samples_q, shifts, mag_shift)
+    hist = model.histogram(samples_i, samples_q)
     folder = CASES / name
     write_hex(folder / "samples.hex", ((samples_i & 0xFFF) << 12) | (samples_q & 0xFFF), 6)
     write_hex(folder / "power.hex", powers.ravel(), 6)
     config = [shifts, mag_shift, len(frames), int(np.any(overflow))] + [int(flag) for flag in overflow]
     write_hex(folder / "config.hex", config, 3)
-    write_hex(folder / "hist.hex", counts, 8)
+    write_hex(folder / "hist.hex", hist, 8)
     print(f"  {name}: {len(frames)} frames, shifts 0x{shifts:03x}, mag_shift {mag_shift}, "
-          f"overflow frames {''.join(str(int(flag)) for flag in overflow)}, "
-          f"power max 0x{powers.max():06x}, saturated {np.count_nonzero(powers == model.POWER_MAX)}")
+          f"overflow frames {''.join(str(int(flag)) for flag in overflow)}, power max 0x{powers.max():06x}")
+    print(f"    bins: {', '.join(f'{kind} {count}' for kind, count in counts.items())}")
+    assert counts["saturated"] == np.count_nonzero(powers == model.POWER_MAX)
+
+    # check the least counts of the special bins
+    for kind, least in SPECIAL_BINS.get(name, {}).items():
+        assert counts[kind] >= least, f"case {name} holds {counts[kind]} bins of kind {kind}, at least {least} needed"
+    return samples_i, samples_q
 
 
 def rxmer_stream(rng):
@@ -252,9 +338,13 @@ def main():
     write_hex(CASES / "coef.hex", coef, 4)
     write_hex(CASES / "twiddle.hex", model.twiddle_words(table), 8)
     print("  coef.hex, twiddle.hex")
+    samples = {}
     for name, build, shifts, mag_shift, seed in SPECTRUM_CASES:
         frames = build(np.random.default_rng(seed))
-        write_spectrum_case(name, frames, shifts, mag_shift, coef, table)
+        samples[name] = write_spectrum_case(name, frames, shifts, mag_shift, coef, table)
+
+    # The SCALE write test expects round7 and round15 to hold the same samples
+    assert all(np.array_equal(first, second) for first, second in zip(samples["round7"], samples["round15"]))
     for samples_i, samples_q in clamp_case(None):
         steps = clamp_steps(samples_i, samples_q, coef, 0xFC0, table)
         assert steps == ["twiddle after stage 6"], steps
diff --git a/model/pnm_model.py b/model/pnm_model.py
index 00d60ef..d122b15 100644
--- a/model/pnm_model.py
+++ b/model/pnm_model.py
@@ -211,7 +211,11 @@ def to_bin_order(values):
 def magnitude(re, im, mag_shift):
     re = np.asarray(re, dtype=np.int64)
     im = np.asarray(im, dtype=np.int64)
-    return np.minimum((re * re + im * im) >> mag_shift, POWER_MAX)
+    power = re * re + im * im
+
+    # round half up, then limit
+    half = (power >> (mag_shift - 1)) & 1 if mag_shift > 0 else 0
+    return np.minimum((power >> mag_shift) + half, POWER_MAX)
 
 
 def spectrum_power(samples_i, samples_q, coef, shifts, mag_shift, t4096=None):
@@ -419,6 +423,7 @@ class SelfTest:
 
 
 def self_test():
+    started = time.perf_counter()
     test = SelfTest()
     rng = np.random.default_rng(20240611)
     table = octant_table(FFT_POINTS)
@@ -474,6 +479,41 @@ def self_test():
                f"mean {bias[0]:.3f}, {bias[1]:.3f}")
     test.check("shifts 0xFFF: no overflow", not np.any(overflow))
 
+    print("bias of averaged bins on low-level noise")
+    frames = 256
+    mag_shift = 7
+    noise = np.round(np.random.default_rng(17).normal(scale=68.0, size=(2, frames, FFT_POINTS))).astype(np.int64)
+    out_re, out_im = window(noise[0], noise[1], window_coefficients())
+    out_re, out_im, overflow = fft(out_re, out_im, 0xFFF, table)
+    power = out_re * out_re + out_im * out_im
+    exact = power.sum(axis=0) / 2 ** mag_shift
+    rounded = (magnitude(out_re, out_im, mag_shift).sum(axis=0) - exact) / frames
+    truncated = (np.minimum(power >> mag_shift, POWER_MAX).sum(axis=0) - exact) / frames
+    level = exact.mean() / frames
+    error = np.sqrt(np.var(rounded) / FFT_POINTS)
+
+    # expect the residual of each rule for Gaussian integer components at the measured level
+    sigma = np.sqrt(np.var(np.r_[out_re.ravel(), out_im.ravel()]))
+    values = np.arange(-np.ceil(8 * sigma), np.ceil(8 * sigma) + 1).astype(np.int64)
+    weight = np.exp(-0.5 * ((values - np.mean(out_re)) / sigma) ** 2)
+    weight = np.outer(weight, weight) / weight.sum() ** 2
+    lattice = values[:, None] ** 2 + values[None, :] ** 2
+    expected_rounded = np.sum(weight * (((lattice + (1 << (mag_shift - 1))) >> mag_shift) - lattice / 2 ** mag_shift))
+    expected_truncated = np.sum(weight * ((lattice >> mag_shift) - lattice / 2 ** mag_shift))
+
+    # Sums of two integer squares do not fill the residues mod 2^s evenly, so
+    # round half up keeps a small residual; allow it plus five standard errors.
+    bound = abs(expected_rounded) + 5 * error
+    print(f"  {frames} spectra of noise at 68 LSB rms, mean bin {level:.3f} LSB at shift {mag_shift}, "
+          f"standard error {error:.5f} LSB")
+    print(f"  truncating {truncated.mean():+.4f} LSB (expected {expected_truncated:+.4f}), "
+          f"rounding {rounded.mean():+.4f} LSB (expected {expected_rounded:+.4f}, bound {bound:.4f})")
+    test.check("mean bin 1.6 to 1.8 LSB without overflow", 1.6 < level < 1.8 and not np.any(overflow), f"{level:.3f} LSB")
+    test.check("rounding bias within the bound", abs(rounded.mean()) <= bound,
+               f"{rounded.mean():+.4f} against {bound:.4f} LSB")
+    test.check("truncating bias as expected and outside the bound", abs(truncated.mean() - expected_truncated) <= 5 * error
+               and abs(truncated.mean()) > bound, f"{truncated.mean():+.4f} LSB")
+
     print("hand-worked values")
     out_re, out_im, flag = cmul(np.array([[32752]]), np.array([[32752]]), ROTATION_C, ROTATION_C)
     test.check("W8 of (32752, 32752) clamps to (32767, 0)", out_re[0, 0] == 32767 and out_im[0, 0] == 0 and flag[0])
@@ -492,6 +532,10 @@ def self_test():
     test.check("tone at bin 3 peaks at position 3072", peak == 3072, f"peak at {peak}")
     test.check("magnitude of (-32768, -32768) saturates below shift 8", magnitude(-32768, -32768, 7) == POWER_MAX
                and magnitude(-32768, -32768, 8) == 1 << 23 and magnitude(3, 4, 0) == 25)
+    test.check("magnitude rounds half up", magnitude(8, 0, 7) == 1 and magnitude(7, 3, 7) == 0 and magnitude(16, 8, 7) == 3
+               and magnitude(128, 0, 15) == 1 and magnitude(127, 0, 15) == 0 and magnitude(181, 0, 0) == 32761)
+    test.check("rounding up to 2^24 at shift 6 is limited", magnitude(32766, 362, 6) == POWER_MAX
+               and (32766 ** 2 + 362 ** 2) >> 6 == POWER_MAX and (32766 ** 2 + 362 ** 2) >> 5 & 1 == 1)
     lanes, last = beats(np.arange(FFT_POINTS))
     test.check("beat 1 carries bins 512, 1536, 2560, 3584", list(lanes[1]) == [512, 1536, 2560, 3584]
                and list(lanes[1023]) == [1023, 2047, 3071, 4095] and last[1023] and not last[1022])
@@ -528,7 +572,8 @@ def self_test():
     elapsed = time.perf_counter() - begin
     test.check("12 frames in under 1 s", elapsed < 1.0, f"{elapsed * 1000:.0f} ms")
 
-    print(f"SELF-TEST {'PASS' if test.failures == 0 else 'FAIL'} ({test.failures} failed)")
+    print(f"SELF-TEST {'PASS' if test.failures == 0 else 'FAIL'} ({test.failures} failed) "
+          f"in {time.perf_counter() - started:.1f} s")
     return test.failures == 0
 
 
diff --git a/rtl/pnm_mag.sv b/rtl/pnm_mag.sv
index caa1eee..5597796 100644
--- a/rtl/pnm_mag.sv
+++ b/rtl/pnm_mag.sv
@@ -34,7 +34,11 @@ module pnm_mag (
 
   logic [30:0]        re_sum;
   logic [30:0]        im_sum;
+  logic [3:0]         shift_core;
   logic [31:0]        power_shifted;
+  logic [15:0]        round_bits;
+  logic               round_up;
+  logic [24:0]        power_rounded;
 
   // Track valid and frame flags
   always_ff @(posedge clk) begin
@@ -86,15 +90,28 @@ module pnm_mag (
     end
   end
 
-  // Scale and saturate to 24 bits
-  assign power_shifted = power_full >> shift;
+  // Retime the scale setting onto the core clock
+  // The setting comes from the AXI clock domain at the far end of the block,
+  // and the path through the rounding adder would not fit one core cycle.
+  // Frames in flight may use either setting after a SCALE write.
+  always_ff @(posedge clk) begin
+    shift_core <= shift;
+  end
+
+  // Scale, round half up and saturate to 24 bits
+  // Adding the highest dropped bit after the shift equals adding half an
+  // LSB before it.
+  assign power_shifted = power_full >> shift_core;
+  assign round_bits = {power_full[14:0], 1'b0} >> shift_core;
+  assign round_up = round_bits[0];
+  assign power_rounded = {1'b0, power_shifted[23:0]} + 25'(round_up);
 
   always_ff @(posedge clk) begin
     if (stage_valid[2]) begin
-      if (power_shifted[31:24] != 8'd0) begin
+      if (power_shifted[31:24] != 8'd0 || power_rounded[24]) begin
         mag_power <= 24'hFFFFFF;
       end else begin
-        mag_power <= power_shifted[23:0];
+        mag_power <= power_rounded[23:0];
       end
     end
   end
diff --git a/tb/pnm_tb.sv b/tb/pnm_tb.sv
index 11f7aee..4e920ec 100644
--- a/tb/pnm_tb.sv
+++ b/tb/pnm_tb.sv
@@ -181,6 +181,7 @@ module pnm_tb;
   logic [15:0] coef [2048];
   logic [31:0] twiddle [512];
   logic [23:0] power [65536];
+  logic [23:0] power_other [65536];
   logic [31:0] case_config [128];
   logic [31:0] hist_case [256];
   logic [31:0] hist_model [256];
@@ -517,6 +518,20 @@ module pnm_tb;
                      name, case_frames, case_fft_shift, case_mag_shift, case_config[3][0]));
     endtask
 
+    // Powers of the loaded case's samples at the mag_shift of another case
+    static task load_other_power(input string name, output logic [3:0] mag_shift);
+      logic [31:0] other_config [128];
+      for (int i = 0; i < 128; i++)
+        other_config[i] = 32'h0;
+      $readmemh({case_root, "/", name, "/config.hex"}, other_config);
+      mag_shift = other_config[1][3:0];
+      if (other_config[0][11:0] != case_fft_shift || int'(other_config[2]) != case_frames)
+        fail($sformatf("case %s: fft_shift %h and %0d frames do not match case %s", name, other_config[0][11:0],
+                       other_config[2], case_name));
+      $readmemh({case_root, "/", name, "/power.hex"}, power_other, 0, case_frames * 4096 - 1);
+      note($sformatf("case %s: powers of case %s at mag_shift %0d", name, case_name, mag_shift));
+    endtask
+
     static function logic frames_overflow(int first, int count);
       logic any;
       any = 1'b0;
@@ -1778,6 +1793,91 @@ module pnm_tb;
         fail($sformatf("%s: OVERFLOW_COUNT moved from %0d to %0d over captures without a frame", what, start_count, end_count));
     endtask
 
+    // SCALE write in the middle of frame 2 of six, one spectrum per average
+    // Frame 1 leaves the FFT and frame 2 enters it during the write, so their
+    // bins may use either setting. Frame 0 must use the old one and frames 3
+    // to 5 the new one.
+    static task scale_write(input string name, input string other, input int gaps, input string what);
+      logic [3:0] new_shift;
+      int averages;
+      int slot;
+      int other_before;
+      load_case(name);
+      load_other_power(other, new_shift);
+      write_ok(REG_AVERAGE, 32'd0);
+      write_ok(REG_IRQ_STATUS, 32'hF);
+      start_capture(CTRL_RUN, 1'b0, what);
+
+      // Expect the old powers, the new ones, or either
+      for (int f = 0; f < 6; f++) begin
+        slot = u_dma.new_average();
+        for (int b = 0; b < 4096; b++)
+          if (f < 3)
+            u_dma.add_bin(slot, b, {8'h0, power[(f % case_frames) * 4096 + b]});
+          else
+            u_dma.add_bin(slot, b, {8'h0, power_other[(f % case_frames) * 4096 + b]});
+        if (f == 1 || f == 2)
+          for (int b = 0; b < 4096; b++)
+            u_dma.add_other_bin(slot, b, {8'h0, power_other[(f % case_frames) * 4096 + b]});
+        u_dma.push_average();
+      end
+      averages = 6;
+
+      // Write SCALE in the middle of frame 2
+      u_source.start_frames(0, 6, gaps, 1);
+      while (u_source.frame_sent < 2 || u_source.position < 2048)
+        cycles(1);
+      write_ok(REG_SCALE, {12'h0, new_shift, 4'h0, case_fft_shift});
+      if (u_source.frame_sent != 2)
+        fail($sformatf("%s: the SCALE write ended in frame %0d, not 2", what, u_source.frame_sent));
+      note($sformatf("%s: mag_shift %0d written at frame 2 sample %0d", what, new_shift, u_source.position));
+
+      other_before = u_dma.other_lanes;
+      u_source.wait_idle(6 * 4096 * 4, what);
+      stop_capture(60000, what);
+      u_dma.wait_done(40000, what);
+      note($sformatf("%s: %0d bins of frames 1 and 2 took the new mag_shift %0d where the settings differ",
+                     what, u_dma.other_lanes - other_before, new_shift));
+      finish_capture(averages, frames_overflow(0, 6), what);
+    endtask
+
+    static task test_round();
+      startup();
+      load_rams();
+      round_checks();
+    endtask
+
+    // The four hazards and the rounding checks in one run
+    static task test_hazards_round();
+      test_hazards();
+      round_checks();
+    endtask
+
+    static task round_checks();
+      u_dma.ready_mode = 0;
+
+      // Ties at shift 15 and 7, one spectrum per average
+      load_case("round15");
+      spectrum_capture(1, case_frames, 0, 0, "ties at mag_shift 15");
+      load_case("round7");
+      u_dma.ready_mode = 3;
+      spectrum_capture(1, case_frames, 0, 1, "ties at mag_shift 7");
+
+      // Rounded values summed over averages of three
+      spectrum_capture(3, 6, 0, 2, "ties at mag_shift 7, N=3");
+
+      // Values that round up to 2^24 at shift 6 stay at the limit
+      load_case("limit");
+      u_dma.ready_mode = 0;
+      spectrum_capture(1, case_frames, 0, 0, "limit at mag_shift 6");
+      spectrum_capture(2, case_frames, 0, 0, "limit at mag_shift 6, N=2");
+
+      // SCALE written while a capture runs, in both directions
+      scale_write("round7", "round15", 0, "SCALE write, mag_shift 7 to 15");
+      u_dma.ready_mode = 3;
+      scale_write("round15", "round7", 2, "SCALE write, mag_shift 15 to 7, random gaps");
+    endtask
+
     static task test_overflow();
       startup();
       load_rams();
@@ -2307,6 +2407,8 @@ module pnm_tb;
       "resets": bench::test_resets();
       "random_reset": bench::test_random_reset();
       "overflow": bench::test_overflow();
+      "round": bench::test_round();
+      "hazards_round": bench::test_hazards_round();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     bench::cycles(20);
diff --git a/tb/pnm_tb_dma.sv b/tb/pnm_tb_dma.sv
index 79b8bdd..03ea005 100644
--- a/tb/pnm_tb_dma.sv
+++ b/tb/pnm_tb_dma.sv
@@ -28,8 +28,11 @@ module pnm_tb_dma
   int stall_length = 0;
   int stall_left = 0;
 
-  // Expected averages, by bin
+  // Expected averages, by bin, and the other value that a bin may take after a SCALE write
   logic [31:0] expect_bins [SLOTS][4096];
+  logic [31:0] other_bins [SLOTS][4096];
+  logic other_set [SLOTS];
+  int other_lanes = 0;
   int expect_pushed = 0;
   int expect_done = 0;
   int beat_index = 0;
@@ -65,6 +68,15 @@ module pnm_tb_dma
     return beat;
   endfunction
 
+  function automatic logic [127:0] other_beat(int slot, int k);
+    logic [127:0] beat;
+    logic [9:0] m;
+    m = bitrev10(10'(k));
+    for (int lane = 0; lane < 4; lane++)
+      beat[32 * lane +: 32] = other_bins[slot][int'(m) + 1024 * lane];
+    return beat;
+  endfunction
+
   function automatic void close_average();
     if (expect_done < 64)
       last_cycle[expect_done] = cycle;
@@ -75,17 +87,25 @@ module pnm_tb_dma
   function automatic void check_strict(logic [127:0] data, logic last);
     int slot;
     logic [127:0] want;
+    logic [127:0] other;
     logic [9:0] m;
     slot = expect_done % SLOTS;
     want = expected_beat(slot, beat_index);
+    other = other_beat(slot, beat_index);
     m = bitrev10(10'(beat_index));
-    if (data != want) begin
-      for (int lane = 0; lane < 4; lane++)
-        if (data[32 * lane +: 32] != want[32 * lane +: 32])
+    for (int lane = 0; lane < 4; lane++)
+      if (data[32 * lane +: 32] != want[32 * lane +: 32]) begin
+        if (other_set[slot] && data[32 * lane +: 32] == other[32 * lane +: 32])
+          other_lanes++;
+        else if (other_set[slot])
+          fail($sformatf("average %0d beat %0d lane %0d (bin %0d): expected %h or %h, got %h",
+                         expect_done, beat_index, lane, int'(m) + 1024 * lane,
+                         want[32 * lane +: 32], other[32 * lane +: 32], data[32 * lane +: 32]));
+        else
           fail($sformatf("average %0d beat %0d lane %0d (bin %0d): expected %h, got %h",
                          expect_done, beat_index, lane, int'(m) + 1024 * lane,
                          want[32 * lane +: 32], data[32 * lane +: 32]));
-    end
+      end
     if (last != (beat_index == 1023))
       fail($sformatf("average %0d beat %0d: result_last %0d", expect_done, beat_index, last));
     real_beats++;
@@ -195,8 +215,11 @@ module pnm_tb_dma
   function automatic int new_average();
     int slot;
     slot = expect_pushed % SLOTS;
-    for (int b = 0; b < 4096; b++)
+    for (int b = 0; b < 4096; b++) begin
       expect_bins[slot][b] = 32'h0;
+      other_bins[slot][b] = 32'h0;
+    end
+    other_set[slot] = 1'b0;
     return slot;
   endfunction
 
@@ -204,6 +227,12 @@ module pnm_tb_dma
     expect_bins[slot][bin] = expect_bins[slot][bin] + value;
   endfunction
 
+  // Other value of a bin, for an average of one spectrum only
+  function automatic void add_other_bin(int slot, int bin, logic [31:0] value);
+    other_bins[slot][bin] = other_bins[slot][bin] + value;
+    other_set[slot] = 1'b1;
+  endfunction
+
   function automatic void push_average();
     expect_pushed = expect_pushed + 1;
   endfunction
