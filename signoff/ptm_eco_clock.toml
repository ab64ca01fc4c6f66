# PTM 140 MHz revision: the core clock's target
# Included ahead of the locked limits by signoff/ptm_eco.toml. For each key the first entry that
# matches binds, so this entry, and not the locked 7.407 ns of the base revision, sets clk in func.
# It tightens that limit and loosens nothing.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.143
uncertainty_ns = [0.05, 0.2]
