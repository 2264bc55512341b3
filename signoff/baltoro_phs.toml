include = "signoff/baltoro_phs.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/baltoro_phs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/baltoro_phs_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# Crossings between clk and apb_clk
[[crossing]]
scheme = "synchroniser"
from = ["apb_req$*", "u_apb_cdc.acknowledge$*", "u_apb_cdc.ready_flag$*", "u_apb_reset.retime_second$*"]
gated_by = ["u_apb_cdc.apb_in_reset$*", "clk_ready$*"]
reason = "APB request and acknowledge, the clk domain's readiness and the APB domain's reset, each on a two-flop synchronizer; the handshake synchronizers are cleared while the other side is in reset or not ready"

[[crossing]]
scheme = "qualified"
from = ["apb_req_write$*", "apb_req_addr*", "apb_req_wdata*", "apb_req_strb*", "acc_rdata*", "acc_error$*"]
reason = "APB payload and read data are held stable under the four-phase handshake and taken on the synchronized request or acknowledge. A clk reset marks a request that is still high as seen, and a request is taken only after a handler-table write left from before an APB reset, so an access is decided once, its acknowledge follows its own decision and its answer does not change while the APB side holds the acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset pin clears only its domain's reset synchronizer, which releases it on the domain's clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed, so each reset pin is a timed input of the shift clock"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the eight chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_paddr[0]", "apb_paddr[1]"]
reason = "the APB4 protection bits and the byte-address bits [1:0] are ignored by the specification"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the target starts every access on psel and raises pready at the earliest one cycle later, which is always in the access phase, so penable carries nothing it needs"

[[allow]]
what = "constant_output"
names = ["dsp_core[5]"]
reason = "with NUM_CORES at 32 every core number fits in five bits, and the interface keeps the six-bit core field that 64 cores need, so bit 5 is always 0"
