# Solingen-NLM sign-off
include = "signoff/nlm.limits.toml"
design = "design.json"

# The four capture clocks share one waveform and are timed together.
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

[files]
synth = "build/flow/synth/nlm.v"
odb = "build/flow/final/nlm.odb"
gds = "build/flow/final/nlm.gds"

# kit macros, with the project's own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]

# modes, mission first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# scan chains and test clock multiplexers
[[inserted]]
hold = { scan_mode = 0, scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_clk*"]
stage = "layout"
reason = "the flow swaps in scan flops after the power grid, and its DFT stage adds the test clock multiplexers, clones clock gates per scan group and stitches the chains after placement"

# core reset
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["reset_sync.stage1"]
modes = ["func", "mbist"]
reason = "rst_n is asynchronous and is synchronized on both edges by two flops on clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "scan_mode bypasses the reset synchronizer, and the tester holds rst_n steady through shift and capture"

# TAP reset
[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
reason = "tap_trst_n clears the TAP flops directly, as IEEE 1149.1 asks; it is released with tap_tms high, so the controller stays in Test-Logic-Reset whatever the first tap_tck edge samples"

# MBIST start level, tap_tck to clk
[[crossing]]
scheme = "synchroniser"
from = ["tap.start_level"]
to = ["mbist.start_sync.stage1"]
reason = "a level, held for many clk cycles, taken by two flops; after a core reset the core ignores it for 3 cycles and arms only on a low request"

# MBIST done and configuration error flag, clk to tap_tck
[[crossing]]
scheme = "synchroniser"
from = ["mbist.done"]
to = ["tap.done_crossing.stage1"]
reason = "done is a level that stays high until the next start or core reset"

[[crossing]]
scheme = "synchroniser"
from = ["loader.config_error"]
to = ["tap.error_crossing.stage1"]
reason = "a sticky flag, cleared only by a core reset"

# MBIST pass flags, taken when the synchronized done rises
[[crossing]]
scheme = "qualified"
from = ["mbist.pass"]
to = ["tap.pass_copy"]
reason = "the pass flags are stable from the cycle before done rises, and the TAP copies them only on the synchronized rise of done"
