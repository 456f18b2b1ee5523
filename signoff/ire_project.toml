include = "signoff/ire_project.limits.toml"
design = "designs/ire_project.json"

[vars]
results = "build/flow/ire_project/results/asap7/ire_project/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ire_project.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ire_project.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# The project is tested inside the whole engine, whose bench also needs the slices' memories.
[[macro]]
name = "fakeram_32x46"

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps in scan flops after floorplanning and stitches the chains by placement. The RTL only declares the scan ports and ties scan_out low."

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["cfg_ce[0]", "cfg_ce[1]", "cfg_ce[7]"]
reason = "The project counts Ce/4 - 1 in five bits. For the accepted Ce of 32, 64, 96 and 128 that needs cfg_ce[6:2] alone, since the two low bits are 0 and Ce = 128 wraps to 31. The full byte is part of the block configuration that every partition receives."

[[allow]]
what = "constant_output"
names = ["st_spare"]
reason = "Revision A0 ties the spare status output low. Revision A1 drives it from spare cells as the sticky saturation flag, as the Fatwood-IRE specification describes under Revision A1 provisions."

# PORT BUDGETS
# Every port crosses the 12 um channel as register, wire, register, with the
# top's register in the channel. We give 300 ps of the 892.8 ps period to the
# outside on each side: about 60 ps of derated clock-to-output or setup at the
# top's register, 100 ps of skew between the levels' trees and 140 ps for the
# channel wire, a repeater and the top's route to the pin. That leaves 568 ps
# inside, less 25 ps of uncertainty, for the route between the pin and the
# partition's first or last register. Minimum delays are 0.
#
# The scan ports come out on top-level ports. In shift the top keeps 40% of
# the 10 ns period outside its pins, and we add 1 ns for the route across the
# top region, so 50% lies outside the partition. In func the top keeps 40%
# of the period and its route to the pin gets 15% more, so 55% lies outside
# the partition.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
