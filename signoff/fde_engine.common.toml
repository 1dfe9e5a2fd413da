[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# each SRAM macro dissipates 3 mW for the drop analysis, as the requirements state
[power]
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeregfile_64x64 = 3.0
# begin feed points
# written by scripts/power_sources.py (make power-sources) from the final DEF: the chip feeds the block
# where its M8 straps, 19.98 um apart per net, cross the M7 straps of their net, VDD rows at a
# quarter of that pitch and VSS rows at three quarters, on the straps' length
sources.VDD = [
  ["M7", 8.640, 4.995], ["M7", 18.240, 4.995], ["M7", 27.840, 4.995], ["M7", 37.440, 4.995],
  ["M7", 47.040, 4.995], ["M7", 56.640, 4.995], ["M7", 66.240, 4.995], ["M7", 75.840, 4.995],
  ["M7", 85.440, 4.995], ["M7", 95.040, 4.995], ["M7", 104.640, 4.995], ["M7", 114.240, 4.995],
  ["M7", 123.840, 4.995], ["M7", 133.440, 4.995], ["M7", 143.040, 4.995], ["M7", 152.640, 4.995],
  ["M7", 162.240, 4.995], ["M7", 171.840, 4.995], ["M7", 8.640, 24.975], ["M7", 18.240, 24.975],
  ["M7", 27.840, 24.975], ["M7", 37.440, 24.975], ["M7", 47.040, 24.975], ["M7", 56.640, 24.975],
  ["M7", 66.240, 24.975], ["M7", 75.840, 24.975], ["M7", 85.440, 24.975], ["M7", 95.040, 24.975],
  ["M7", 104.640, 24.975], ["M7", 114.240, 24.975], ["M7", 123.840, 24.975], ["M7", 133.440, 24.975],
  ["M7", 143.040, 24.975], ["M7", 152.640, 24.975], ["M7", 162.240, 24.975], ["M7", 171.840, 24.975],
  ["M7", 8.640, 44.955], ["M7", 18.240, 44.955], ["M7", 27.840, 44.955], ["M7", 37.440, 44.955],
  ["M7", 47.040, 44.955], ["M7", 56.640, 44.955], ["M7", 66.240, 44.955], ["M7", 75.840, 44.955],
  ["M7", 85.440, 44.955], ["M7", 95.040, 44.955], ["M7", 104.640, 44.955], ["M7", 114.240, 44.955],
  ["M7", 123.840, 44.955], ["M7", 133.440, 44.955], ["M7", 143.040, 44.955], ["M7", 152.640, 44.955],
  ["M7", 162.240, 44.955], ["M7", 171.840, 44.955], ["M7", 8.640, 64.935], ["M7", 18.240, 64.935],
  ["M7", 27.840, 64.935], ["M7", 37.440, 64.935], ["M7", 47.040, 64.935], ["M7", 56.640, 64.935],
  ["M7", 66.240, 64.935], ["M7", 75.840, 64.935], ["M7", 85.440, 64.935], ["M7", 95.040, 64.935],
  ["M7", 104.640, 64.935], ["M7", 114.240, 64.935], ["M7", 123.840, 64.935], ["M7", 133.440, 64.935],
  ["M7", 143.040, 64.935], ["M7", 152.640, 64.935], ["M7", 162.240, 64.935], ["M7", 171.840, 64.935],
  ["M7", 8.640, 84.915], ["M7", 18.240, 84.915], ["M7", 27.840, 84.915], ["M7", 37.440, 84.915],
  ["M7", 47.040, 84.915], ["M7", 56.640, 84.915], ["M7", 66.240, 84.915], ["M7", 75.840, 84.915],
  ["M7", 85.440, 84.915], ["M7", 95.040, 84.915], ["M7", 104.640, 84.915], ["M7", 114.240, 84.915],
  ["M7", 123.840, 84.915], ["M7", 133.440, 84.915], ["M7", 143.040, 84.915], ["M7", 152.640, 84.915],
  ["M7", 162.240, 84.915], ["M7", 171.840, 84.915], ["M7", 8.640, 104.895], ["M7", 18.240, 104.895],
  ["M7", 27.840, 104.895], ["M7", 37.440, 104.895], ["M7", 47.040, 104.895], ["M7", 56.640, 104.895],
  ["M7", 66.240, 104.895], ["M7", 75.840, 104.895], ["M7", 85.440, 104.895], ["M7", 95.040, 104.895],
  ["M7", 104.640, 104.895], ["M7", 114.240, 104.895], ["M7", 123.840, 104.895], ["M7", 133.440, 104.895],
  ["M7", 143.040, 104.895], ["M7", 152.640, 104.895], ["M7", 162.240, 104.895], ["M7", 171.840, 104.895],
  ["M7", 8.640, 124.875], ["M7", 18.240, 124.875], ["M7", 27.840, 124.875], ["M7", 37.440, 124.875],
  ["M7", 47.040, 124.875], ["M7", 56.640, 124.875], ["M7", 66.240, 124.875], ["M7", 75.840, 124.875],
  ["M7", 85.440, 124.875], ["M7", 95.040, 124.875], ["M7", 104.640, 124.875], ["M7", 114.240, 124.875],
  ["M7", 123.840, 124.875], ["M7", 133.440, 124.875], ["M7", 143.040, 124.875], ["M7", 152.640, 124.875],
  ["M7", 162.240, 124.875], ["M7", 171.840, 124.875],
]
sources.VSS = [
  ["M7", 7.680, 14.985], ["M7", 17.280, 14.985], ["M7", 26.880, 14.985], ["M7", 36.480, 14.985],
  ["M7", 46.080, 14.985], ["M7", 55.680, 14.985], ["M7", 65.280, 14.985], ["M7", 74.880, 14.985],
  ["M7", 84.480, 14.985], ["M7", 94.080, 14.985], ["M7", 103.680, 14.985], ["M7", 113.280, 14.985],
  ["M7", 122.880, 14.985], ["M7", 132.480, 14.985], ["M7", 142.080, 14.985], ["M7", 151.680, 14.985],
  ["M7", 161.280, 14.985], ["M7", 170.880, 14.985], ["M7", 7.680, 34.965], ["M7", 17.280, 34.965],
  ["M7", 26.880, 34.965], ["M7", 36.480, 34.965], ["M7", 46.080, 34.965], ["M7", 55.680, 34.965],
  ["M7", 65.280, 34.965], ["M7", 74.880, 34.965], ["M7", 84.480, 34.965], ["M7", 94.080, 34.965],
  ["M7", 103.680, 34.965], ["M7", 113.280, 34.965], ["M7", 122.880, 34.965], ["M7", 132.480, 34.965],
  ["M7", 142.080, 34.965], ["M7", 151.680, 34.965], ["M7", 161.280, 34.965], ["M7", 170.880, 34.965],
  ["M7", 7.680, 54.945], ["M7", 17.280, 54.945], ["M7", 26.880, 54.945], ["M7", 36.480, 54.945],
  ["M7", 46.080, 54.945], ["M7", 55.680, 54.945], ["M7", 65.280, 54.945], ["M7", 74.880, 54.945],
  ["M7", 84.480, 54.945], ["M7", 94.080, 54.945], ["M7", 103.680, 54.945], ["M7", 113.280, 54.945],
  ["M7", 122.880, 54.945], ["M7", 132.480, 54.945], ["M7", 142.080, 54.945], ["M7", 151.680, 54.945],
  ["M7", 161.280, 54.945], ["M7", 170.880, 54.945], ["M7", 7.680, 74.925], ["M7", 17.280, 74.925],
  ["M7", 26.880, 74.925], ["M7", 36.480, 74.925], ["M7", 46.080, 74.925], ["M7", 55.680, 74.925],
  ["M7", 65.280, 74.925], ["M7", 74.880, 74.925], ["M7", 84.480, 74.925], ["M7", 94.080, 74.925],
  ["M7", 103.680, 74.925], ["M7", 113.280, 74.925], ["M7", 122.880, 74.925], ["M7", 132.480, 74.925],
  ["M7", 142.080, 74.925], ["M7", 151.680, 74.925], ["M7", 161.280, 74.925], ["M7", 170.880, 74.925],
  ["M7", 7.680, 94.905], ["M7", 17.280, 94.905], ["M7", 26.880, 94.905], ["M7", 36.480, 94.905],
  ["M7", 46.080, 94.905], ["M7", 55.680, 94.905], ["M7", 65.280, 94.905], ["M7", 74.880, 94.905],
  ["M7", 84.480, 94.905], ["M7", 94.080, 94.905], ["M7", 103.680, 94.905], ["M7", 113.280, 94.905],
  ["M7", 122.880, 94.905], ["M7", 132.480, 94.905], ["M7", 142.080, 94.905], ["M7", 151.680, 94.905],
  ["M7", 161.280, 94.905], ["M7", 170.880, 94.905], ["M7", 7.680, 114.885], ["M7", 17.280, 114.885],
  ["M7", 26.880, 114.885], ["M7", 36.480, 114.885], ["M7", 46.080, 114.885], ["M7", 55.680, 114.885],
  ["M7", 65.280, 114.885], ["M7", 74.880, 114.885], ["M7", 84.480, 114.885], ["M7", 94.080, 114.885],
  ["M7", 103.680, 114.885], ["M7", 113.280, 114.885], ["M7", 122.880, 114.885], ["M7", 132.480, 114.885],
  ["M7", 142.080, 114.885], ["M7", 151.680, 114.885], ["M7", 161.280, 114.885], ["M7", 170.880, 114.885],
]
# end feed points

[[mode]]
name = "func"
sdc = ["constraints/fde_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fde_engine.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis; the RTL has the scan ports with scan_out tied low"

# scan ports have no budget in the specification: they take the budgets of the interface
# whose clock they shift on, in both modes
[[timing.port]]
name = "scan_in[15]"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[15]"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 1.0]

# in shift mode the functional ports keep their functional budgets
[[timing.port]]
name = "win_*"
modes = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "sym_*"
modes = ["shift"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# reset and configuration crossings
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers in shift mode, so the reset pins reach the flops directly while the resets are held inactive by the tester"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1_q"]
modes = ["func"]
reason = "asynchronous core reset, asserted and released through the two-flop u_core_reset synchronizer, which has no asynchronous clear"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1_q"]
modes = ["func"]
reason = "asynchronous ring reset, asserted and released through the two-flop u_ring_reset synchronizer, which has no asynchronous clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.config_ack", "u_config_cdc.length_req", "u_config_cdc.reload_req", "u_ring.config_req", "u_ring.length_ack", "u_ring.length_valid"]
reason = "four-phase request and acknowledge levels of the configuration, reload and active-length handshakes, each into its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.config_data"]
to = ["u_config_cdc.staging"]
reason = "the configuration copy is held stable from the request until the acknowledge returns, and the core takes it only while its synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.length_data"]
to = ["u_ring.length_copy"]
reason = "the active length is held stable from the request until the acknowledge returns, and the ring side takes it only while its synchronized request is high"

# the restart request is set from the crossing's copy as staging is, under the same take
[[crossing]]
scheme = "qualified"
from = ["u_ring.config_data"]
to = ["u_config_cdc.restart_request"]
reason = "the configuration copy is held stable from the request until the acknowledge returns, and the core sets its restart request from its top bit only while its synchronized request is high, in the cycle that loads staging"
