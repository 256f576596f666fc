include = ["signoff/itzehoe_mmse.limits.toml", "signoff/bumps.toml"]
design = "design.json"
patience = 3

# the build folder of the run to be judged
[vars]
build = "build/itzehoe_mmse"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[allow]]
what = "unread_input"
names = ["s_est_tlast"]
reason = "estimates are framed by the beat index in s_est_tuser; TLAST is expected on beat 15 but not used"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "paddr is a byte address of 32-bit registers, and its bits 1:0 are ignored (Interface, Ports)"

[[allow]]
what = "unread_input"
names = [
  "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]",
  "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]",
]
reason = "no APB register has a field above bit 17, so write data bits 31:18 are never stored (Interface, APB registers)"

[[allow]]
what = "constant_output"
names = [
  "prdata[18]", "prdata[19]", "prdata[20]", "prdata[21]", "prdata[22]", "prdata[23]", "prdata[24]",
  "prdata[25]", "prdata[26]", "prdata[27]", "prdata[28]", "prdata[29]", "prdata[30]", "prdata[31]",
]
reason = "no APB register has a field above bit 17, VERSION reads 0x0001_0000 and an unlisted address reads 0, so read data bits 31:18 are always 0 (Interface, APB registers)"

[[allow]]
what = "constant_output"
names = ["pready"]
reason = "the APB registers insert no wait states, so pready is always 1 (Interface, APB registers)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after synthesis and stitched on the placed design, which puts a port buffer between each scan_in and its chain's first flop and feeds each scan_out buffer from an AND of the chain's last flop and scan_en; scan_en is 0 in operation, so scan_out is 0 there as in the RTL"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.cfg_request_reg"]
to = ["u_cfg_cdc.u_cfg_request_sync.stage1_reg"]
reason = "configuration request, a level from pclk to clk that stands until the acknowledge returns or presetn clears it"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.cfg_ack_reg"]
to = ["u_cfg_cdc.u_cfg_ack_sync.stage1_reg"]
reason = "configuration acknowledge, a level from clk to pclk that follows the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.config_needed_reg"]
to = ["u_cfg_cdc.u_needed_sync.stage1_reg"]
reason = "config-needed, a level from clk to pclk that stands from the end of a core reset until a bundle is accepted"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.status_request_reg"]
to = ["u_cfg_cdc.u_status_request_sync.stage1_reg"]
reason = "status request, a level from clk to pclk that stands until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.status_ack_reg"]
to = ["u_cfg_cdc.u_status_ack_sync.stage1_reg"]
reason = "status acknowledge, a level from pclk to clk that follows the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_request_reg"]
to = ["u_bist.u_request_sync.stage1_reg"]
reason = "BIST request, a level from tck to clk set at Update-DR; the synchronizer has no reset, so a request that stands through a core reset is never seen as a new rising edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.running_reg", "u_bist.done_reg", "u_bist.passed_reg", "u_bist.aborted_reg"]
to = ["u_tap.u_status_sync.stage1[*]_reg"]
reason = "BIST running, done, passed and aborted, four levels from clk to tck, each through its own two flops; passed and aborted are each set at least one clk cycle before done, so a capture that sees done also sees the result"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.holding[*]_reg"]
to = ["u_cfg_cdc.cfg_bundle[*]_reg"]
reason = "configuration bundle, held still in the holding register from COMMIT until the acknowledge and loaded on clk through the bundle clock gate, whose enable comes from the synchronized configuration request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.snapshot[*]_reg"]
to = ["u_cfg_cdc.status[*]_reg", "u_cfg_cdc.restart_count[*]_reg", "u_cfg_cdc.estimate_count[*]_reg", "u_cfg_cdc.element_count[*]_reg"]
reason = "status snapshot, held still on clk from the status request until the synchronized acknowledge has fallen, and for 127 cycles after a core reset; captured on pclk only in the first cycle that sees the synchronized request high"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1_reg"]
modes = ["func"]
reason = "core reset, sampled by two flops on clk and then used as a synchronous reset, because the kit has no scan flop with an asynchronous reset"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1_reg"]
modes = ["func"]
reason = "APB reset, sampled by two flops on pclk and then used as a synchronous reset, because the kit has no scan flop with an asynchronous reset"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the TAP's own reset, asynchronous at every tck flop and held low for at least 10 ns; it puts the TAP in Test-Logic-Reset with IDCODE selected and clears the BIST request, which reaches clk only through its two-flop synchronizer (Interface, Resets and JTAG TAP and memory BIST)"

[power]
workload = "test=workload"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

# the feed points under the bumps are generated from the layout, and must equal those of the final database
[[rebuilt]]
committed = "signoff/bumps.toml"
built = "$build/bumps.toml"

[[fault]]
patch = "tests/faults/bist_stuck_bit.patch"
fails = "bench"
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

[[timing.port]]
name = "m_det_tready"
modes = ["func"]
input_ns = [0.0, 0.46]

[[timing.port]]
name = ["s_smp_tready", "s_est_tready"]
modes = ["func"]
output_ns = [0.0, 0.51]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["tms", "tdi"]
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "tdo"
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "tdo"
modes = ["shift"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[fault]]
patch = "tests/faults/bist_stuck_combining.patch"
fails = "bench"
