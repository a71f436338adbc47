include = "signoff/galena_ime.limits.toml"
design = "design.json"
patience = 4

# The flow's work folder and the layout's stage, which a run names with -D flow=FOLDER or -D stage=NAME
[vars]
flow = "build/flow"
stage = "6_final"

[files]
synth = "$flow/results/asap7/galena_ime/base/1_2_yosys.v"
odb = "$flow/results/asap7/galena_ime/base/$stage.odb"
gds = "$flow/results/asap7/galena_ime/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after floorplan and the chains are stitched after global placement"

# Shift mode keeps the functional port budgets at the 10 ns tester clock
[[timing.port]]
name = ["ce_*"]
modes = ["shift"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name = ["cim_*"]
modes = ["shift"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]

[[timing.port]]
name = ["rec_*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["ring_in", "ring_out", "ring_shift", "ring_update", "ring_capture"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan ports take half the clk period in each mode
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Crossings between ring_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_config_request.data_out", "u_ring.status_request", "u_config.config_acknowledge", "u_config.status_acknowledge"]
reason = "request and acknowledge levels of the two handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.update_register"]
to = ["u_config.config_enable", "u_config.config_slots"]
reason = "the update register is held still from the request until the acknowledge, and the core copies it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.status_hold"]
to = ["u_ring.status_copy"]
reason = "the status holding register is held still until the ring loads it on the synchronized acknowledge"

# Scan outputs of the ring_clk chains
[[crossing]]
scheme = "other"
from = ["u_ring.*"]
to = ["scan_out"]
modes = ["func"]
reason = "the chains of ring_clk flops end on scan outputs, which carry data only in mode shift, where both clocks run in phase from the tester"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1_n", "u_core_reset.stage2_n"]
modes = ["func"]
reason = "asynchronous core reset into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1_n", "u_ring_reset.stage2_n"]
modes = ["func"]
reason = "asynchronous ring reset into its two-flop synchronizer"

# Scan lockup latch
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the DLLx1 lockup latch where a scan chain passes from ring_clk flops to clk flops"

# Faults in the saturation counter of version 1.1
# tests/faults/flag_reset_lost.patch has no entry, because a flag left set by a
# reset is overwritten at its subband's first update and never reaches a port.
[[fault]]
patch = "tests/faults/imag_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/real_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/diagonal_off.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/no_restart.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/preload_missed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/positive_only.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/negative_only.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/lane0_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/lane3_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/sample_early.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/no_stop.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/stop_254.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/counter_reset_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/counter_enable_no_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/hold_zero.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/hold_bit7_low.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/hold_bit0_high.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ring_word_zero.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/capture_low64.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/shift_skips_64.patch"
fails = "bench"

# Faults in the request clear of the power-up reset
[[fault]]
patch = "tests/faults/request_clear_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/request_seen_lost.patch"
fails = "bench"
