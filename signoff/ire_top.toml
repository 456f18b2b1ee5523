include = "signoff/ire_top.limits.toml"
design = "design.json"
# The top streams all partitions flat, so the layout checks need longer than a block.
patience = 3

[vars]
results = "build/flow/ire_top/results/asap7/ire_top/base"
partitions = "build/flow"
abstracts = "build/flow/abstracts"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ire_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ire_top.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_32x46"

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "ire_slice"
lef = "$abstracts/ire_slice.lef"
lib = { slow = "$abstracts/ire_slice_slow.lib", typical = "$abstracts/ire_slice_typical.lib", fast = "$abstracts/ire_slice_fast.lib" }
gds = "$partitions/ire_slice/results/asap7/ire_slice/base/6_final.gds"

[[macro]]
name = "ire_project"
lef = "$abstracts/ire_project.lef"
lib = { slow = "$abstracts/ire_project_slow.lib", typical = "$abstracts/ire_project_typical.lib", fast = "$abstracts/ire_project_fast.lib" }
gds = "$partitions/ire_project/results/asap7/ire_project/base/6_final.gds"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps in scan flops after floorplanning and stitches the chains by placement. The RTL only declares the scan ports, passes the partition chains through and ties the top's own scan_out bits low."

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "An AHB-Lite slave acts on NONSEQ and SEQ alike and answers IDLE and BUSY with a zero-wait OKAY, so the register block decodes a transfer from htrans[1] alone."

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb/start_toggle"]
reason = "The START toggle enters clk through the two-flop synchronizer u_control/u_start_sync."

[[crossing]]
scheme = "qualified"
from = ["u_ahb/cfg_*"]
reason = "The transfer registers load only with an accepted START and hold until the block ends, because a START while PENDING or BUSY gets ERROR; the shadow registers copy them only on the synchronized START toggle."

[[crossing]]
scheme = "synchroniser"
from = ["u_control/ack_toggle", "u_control/finish_toggle", "u_control/done_toggle", "u_control/tile_toggle", "u_control/shape_error"]
reason = "The event toggles and the shape error level enter hclk through the two-flop synchronizer u_ahb/u_core_sync."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "The core reset pin is asynchronous and reaches only the first stages of the two-flop reset synchronizers u_core_reset_sync on clk and u_ahb/u_core_reset_sync on hclk."

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_control/u_ahb_reset_sync/*"]
modes = ["func"]
reason = "hresetn reaches the clk domain only through the two-flop synchronizer u_control/u_ahb_reset_sync, for its assertion as well as its release."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "The reset synchronizers are not scan flops and have no bypass, so shift keeps the functional reset structure."

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_control/u_ahb_reset_sync/*"]
modes = ["shift"]
reason = "The reset synchronizers are not scan flops and have no bypass, so shift keeps the functional reset structure."
