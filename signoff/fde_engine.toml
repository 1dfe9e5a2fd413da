include = "signoff/fde_engine.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth/netlist.v"
def = "build/flow/10_final.def"
gds = "build/flow/10_final.gds"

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
# the chip feeds the block where its M8 straps cross the block's M7 straps; the chip grid is taken at
# 20 um per net, VDD rows at y = 5 + 20k um and VSS rows at y = 15 + 20k um, on the straps' length
sources.VDD = [
  ["M7", 8.640, 5.000], ["M7", 18.240, 5.000], ["M7", 27.840, 5.000], ["M7", 37.440, 5.000],
  ["M7", 47.040, 5.000], ["M7", 56.640, 5.000], ["M7", 66.240, 5.000], ["M7", 75.840, 5.000],
  ["M7", 85.440, 5.000], ["M7", 95.040, 5.000], ["M7", 104.640, 5.000], ["M7", 114.240, 5.000],
  ["M7", 123.840, 5.000], ["M7", 133.440, 5.000], ["M7", 143.040, 5.000], ["M7", 152.640, 5.000],
  ["M7", 162.240, 5.000], ["M7", 171.840, 5.000], ["M7", 8.640, 25.000], ["M7", 18.240, 25.000],
  ["M7", 27.840, 25.000], ["M7", 37.440, 25.000], ["M7", 47.040, 25.000], ["M7", 56.640, 25.000],
  ["M7", 66.240, 25.000], ["M7", 75.840, 25.000], ["M7", 85.440, 25.000], ["M7", 95.040, 25.000],
  ["M7", 104.640, 25.000], ["M7", 114.240, 25.000], ["M7", 123.840, 25.000], ["M7", 133.440, 25.000],
  ["M7", 143.040, 25.000], ["M7", 152.640, 25.000], ["M7", 162.240, 25.000], ["M7", 171.840, 25.000],
  ["M7", 8.640, 45.000], ["M7", 18.240, 45.000], ["M7", 27.840, 45.000], ["M7", 37.440, 45.000],
  ["M7", 47.040, 45.000], ["M7", 56.640, 45.000], ["M7", 66.240, 45.000], ["M7", 75.840, 45.000],
  ["M7", 85.440, 45.000], ["M7", 95.040, 45.000], ["M7", 104.640, 45.000], ["M7", 114.240, 45.000],
  ["M7", 123.840, 45.000], ["M7", 133.440, 45.000], ["M7", 143.040, 45.000], ["M7", 152.640, 45.000],
  ["M7", 162.240, 45.000], ["M7", 171.840, 45.000], ["M7", 8.640, 65.000], ["M7", 18.240, 65.000],
  ["M7", 27.840, 65.000], ["M7", 37.440, 65.000], ["M7", 47.040, 65.000], ["M7", 56.640, 65.000],
  ["M7", 66.240, 65.000], ["M7", 75.840, 65.000], ["M7", 85.440, 65.000], ["M7", 95.040, 65.000],
  ["M7", 104.640, 65.000], ["M7", 114.240, 65.000], ["M7", 123.840, 65.000], ["M7", 133.440, 65.000],
  ["M7", 143.040, 65.000], ["M7", 152.640, 65.000], ["M7", 162.240, 65.000], ["M7", 171.840, 65.000],
  ["M7", 8.640, 85.000], ["M7", 18.240, 85.000], ["M7", 27.840, 85.000], ["M7", 37.440, 85.000],
  ["M7", 47.040, 85.000], ["M7", 56.640, 85.000], ["M7", 66.240, 85.000], ["M7", 75.840, 85.000],
  ["M7", 85.440, 85.000], ["M7", 95.040, 85.000], ["M7", 104.640, 85.000], ["M7", 114.240, 85.000],
  ["M7", 123.840, 85.000], ["M7", 133.440, 85.000], ["M7", 143.040, 85.000], ["M7", 152.640, 85.000],
  ["M7", 162.240, 85.000], ["M7", 171.840, 85.000], ["M7", 8.640, 105.000], ["M7", 18.240, 105.000],
  ["M7", 27.840, 105.000], ["M7", 37.440, 105.000], ["M7", 47.040, 105.000], ["M7", 56.640, 105.000],
  ["M7", 66.240, 105.000], ["M7", 75.840, 105.000], ["M7", 85.440, 105.000], ["M7", 95.040, 105.000],
  ["M7", 104.640, 105.000], ["M7", 114.240, 105.000], ["M7", 123.840, 105.000], ["M7", 133.440, 105.000],
  ["M7", 143.040, 105.000], ["M7", 152.640, 105.000], ["M7", 162.240, 105.000], ["M7", 171.840, 105.000],
  ["M7", 8.640, 125.000], ["M7", 18.240, 125.000], ["M7", 27.840, 125.000], ["M7", 37.440, 125.000],
  ["M7", 47.040, 125.000], ["M7", 56.640, 125.000], ["M7", 66.240, 125.000], ["M7", 75.840, 125.000],
  ["M7", 85.440, 125.000], ["M7", 95.040, 125.000], ["M7", 104.640, 125.000], ["M7", 114.240, 125.000],
  ["M7", 123.840, 125.000], ["M7", 133.440, 125.000], ["M7", 143.040, 125.000], ["M7", 152.640, 125.000],
  ["M7", 162.240, 125.000], ["M7", 171.840, 125.000],
]
sources.VSS = [
  ["M7", 7.680, 15.000], ["M7", 17.280, 15.000], ["M7", 26.880, 15.000], ["M7", 36.480, 15.000],
  ["M7", 46.080, 15.000], ["M7", 55.680, 15.000], ["M7", 65.280, 15.000], ["M7", 74.880, 15.000],
  ["M7", 84.480, 15.000], ["M7", 94.080, 15.000], ["M7", 103.680, 15.000], ["M7", 113.280, 15.000],
  ["M7", 122.880, 15.000], ["M7", 132.480, 15.000], ["M7", 142.080, 15.000], ["M7", 151.680, 15.000],
  ["M7", 161.280, 15.000], ["M7", 170.880, 15.000], ["M7", 7.680, 35.000], ["M7", 17.280, 35.000],
  ["M7", 26.880, 35.000], ["M7", 36.480, 35.000], ["M7", 46.080, 35.000], ["M7", 55.680, 35.000],
  ["M7", 65.280, 35.000], ["M7", 74.880, 35.000], ["M7", 84.480, 35.000], ["M7", 94.080, 35.000],
  ["M7", 103.680, 35.000], ["M7", 113.280, 35.000], ["M7", 122.880, 35.000], ["M7", 132.480, 35.000],
  ["M7", 142.080, 35.000], ["M7", 151.680, 35.000], ["M7", 161.280, 35.000], ["M7", 170.880, 35.000],
  ["M7", 7.680, 55.000], ["M7", 17.280, 55.000], ["M7", 26.880, 55.000], ["M7", 36.480, 55.000],
  ["M7", 46.080, 55.000], ["M7", 55.680, 55.000], ["M7", 65.280, 55.000], ["M7", 74.880, 55.000],
  ["M7", 84.480, 55.000], ["M7", 94.080, 55.000], ["M7", 103.680, 55.000], ["M7", 113.280, 55.000],
  ["M7", 122.880, 55.000], ["M7", 132.480, 55.000], ["M7", 142.080, 55.000], ["M7", 151.680, 55.000],
  ["M7", 161.280, 55.000], ["M7", 170.880, 55.000], ["M7", 7.680, 75.000], ["M7", 17.280, 75.000],
  ["M7", 26.880, 75.000], ["M7", 36.480, 75.000], ["M7", 46.080, 75.000], ["M7", 55.680, 75.000],
  ["M7", 65.280, 75.000], ["M7", 74.880, 75.000], ["M7", 84.480, 75.000], ["M7", 94.080, 75.000],
  ["M7", 103.680, 75.000], ["M7", 113.280, 75.000], ["M7", 122.880, 75.000], ["M7", 132.480, 75.000],
  ["M7", 142.080, 75.000], ["M7", 151.680, 75.000], ["M7", 161.280, 75.000], ["M7", 170.880, 75.000],
  ["M7", 7.680, 95.000], ["M7", 17.280, 95.000], ["M7", 26.880, 95.000], ["M7", 36.480, 95.000],
  ["M7", 46.080, 95.000], ["M7", 55.680, 95.000], ["M7", 65.280, 95.000], ["M7", 74.880, 95.000],
  ["M7", 84.480, 95.000], ["M7", 94.080, 95.000], ["M7", 103.680, 95.000], ["M7", 113.280, 95.000],
  ["M7", 122.880, 95.000], ["M7", 132.480, 95.000], ["M7", 142.080, 95.000], ["M7", 151.680, 95.000],
  ["M7", 161.280, 95.000], ["M7", 170.880, 95.000], ["M7", 7.680, 115.000], ["M7", 17.280, 115.000],
  ["M7", 26.880, 115.000], ["M7", 36.480, 115.000], ["M7", 46.080, 115.000], ["M7", 55.680, 115.000],
  ["M7", 65.280, 115.000], ["M7", 74.880, 115.000], ["M7", 84.480, 115.000], ["M7", 94.080, 115.000],
  ["M7", 103.680, 115.000], ["M7", 113.280, 115.000], ["M7", 122.880, 115.000], ["M7", 132.480, 115.000],
  ["M7", 142.080, 115.000], ["M7", 151.680, 115.000], ["M7", 161.280, 115.000], ["M7", 170.880, 115.000],
]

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
