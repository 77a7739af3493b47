include = "signoff/tsu.limits.toml"
design = "design.json"
# Flat, with about 140,000 cells: every tool gets three times its usual time.
patience = 3

[files]
synth = "build/flow/results/asap7/tsu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/tsu/base/6_final.odb"
gds = "build/flow/results/asap7/tsu/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsu_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# SCAN PORT BUDGETS
# The limits budget the scan ports in shift mode only. In functional use the chains idle, and the
# constraints give their ports half a core cycle against the mean clock arrival.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through the core reset synchronizer in clk and through its copy u_core_reset_hclk in hclk, which holds the AHB transfer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
modes = ["func"]
reason = "fabric reset pin, asserted asynchronously and released through the fabric reset synchronizer"

# Shift mode leaves scan_en free, so the reset pins' paths are searched in that mode too. No test bypass
# exists, and the same synchronizers take both resets in every mode.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "core reset pin in shift mode, through the same two synchronizers as in functional use"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
modes = ["shift"]
reason = "fabric reset pin in shift mode, through the same synchronizer as in functional use"

# AHB HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.fabric_link_rst", "u_csr.core_link_rst"]
reason = "crossing resets, each held until the other side has seen it, into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req"]
gated_by = ["u_csr.core_link_rst", "u_csr.u_fabric_link_sync.q", "u_core_reset.rst"]
reason = "request level, held until acknowledged; the core side clears its synchronizer while either side of the crossing is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.ack"]
gated_by = ["u_ahb.fabric_link_rst"]
reason = "acknowledge level, held until the request falls; the fabric side clears its synchronizer while the crossing is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_write", "u_ahb.req_offset", "u_ahb.req_wdata"]
reason = "request fields, loaded before the request rises and held until it falls"

[[crossing]]
scheme = "qualified"
from = ["u_csr.ack_rdata"]
reason = "read data, loaded before the acknowledge rises and held until it falls"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched after placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["hwdata[2]", "hwdata[3]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "only CTRL takes write data, and it has two bits (INTAKE_EN, DISPATCH_EN); the other write data bits are ignored, as the register map states"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "SEQ and NONSEQ are treated alike and IDLE and BUSY alike, so only htrans[1] starts a transfer"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "held high by the tester in shift mode for the scan flow; the chains and the clock gates' test enables take scan_en, and no logic reads test_mode"

# SYNTHESIS MERGES
[[retimed]]
registers = ["u_release.drain_op_kind[1]", "u_release.drain_op_kind[3]", "u_release.drain_op_kind[5]", "u_release.drain_op_kind[7]", "u_release.drain_op_kind[9]", "u_release.drain_op_kind[11]", "u_release.drain_op_kind[13]", "u_release.drain_op_kind[15]", "u_release.drain_op_kind[17]", "u_release.drain_op_kind[19]", "u_release.drain_op_kind[21]", "u_release.drain_op_kind[23]"]
reason = "the drain queue only takes the kinds REL_R and REL_W, so the upper kind bit of every entry is only ever loaded with 0 and synthesis removed it; these registers differ from 0 only in a start state that no push has written"
