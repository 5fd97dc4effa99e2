include = "signoff/fgm_packer.limits.toml"
design = "design.json"
# the power run loads the full map at 10 ns and lasts about ten minutes on the final netlist
patience = 2

[files]
synth = "build/fgm_packer/synth.v"
def = "build/fgm_packer/final.def"
gds = "build/fgm_packer/final.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# the constraints read the core period of the grade, 870 ps here
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "870" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "870" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "both reset pins are asynchronous and reach only two-flop synchronizers in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_toggle"]
reason = "APB request toggle into the core clock, one access in flight at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge_toggle"]
reason = "acknowledge toggle of the core side back into the APB clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.irq_level"]
reason = "alarm interrupt level, a core register, into the APB clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.link_apb_synced"]
reason = "reset of the APB half of the request crossing, stretched in the APB clock, into the core clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address", "u_apb.request_write", "u_apb.request_wdata"]
reason = "held from the request toggle until its acknowledge, and taken by the core only after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_rdata", "u_regs.response_error"]
reason = "held from the acknowledge toggle until the next request, and taken by the APB side only after the synchronized acknowledge"

[timing]
max_delay_ns = 0.87

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.39]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "every APB access is 32 bits wide, so the byte offset within a word is ignored, as the interface states"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after global placement, so only the layout has the chains; the RTL ties scan_out low"

[power]
workload = "+test=workload +load_pclk_ns=10"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# the small hand-off views are kept in views/ and must equal the ones just built: the abstract, and this grade's
# functional timing models at ss, tt and ff, shift timing models at ss and ff, and constraints of each mode
[[rebuilt]]
committed = "views/fgm_packer.lef"
built = "build/fgm_packer/views/fgm_packer.lef"

[[rebuilt]]
committed = "views/fgm_packer_ss.lib"
built = "build/fgm_packer/views/fgm_packer_ss.lib"

[[rebuilt]]
committed = "views/fgm_packer_tt.lib"
built = "build/fgm_packer/views/fgm_packer_tt.lib"

[[rebuilt]]
committed = "views/fgm_packer_ff.lib"
built = "build/fgm_packer/views/fgm_packer_ff.lib"

[[rebuilt]]
committed = "views/fgm_packer_shift_ss.lib"
built = "build/fgm_packer/views/fgm_packer_shift_ss.lib"

[[rebuilt]]
committed = "views/fgm_packer_shift_ff.lib"
built = "build/fgm_packer/views/fgm_packer_shift_ff.lib"

[[rebuilt]]
committed = "views/fgm_packer_func.sdc"
built = "build/fgm_packer/views/fgm_packer_func.sdc"

[[rebuilt]]
committed = "views/fgm_packer_shift.sdc"
built = "build/fgm_packer/views/fgm_packer_shift.sdc"

# the project's own checks, each on its planted fault, in the release run
[[fault]]
name = "slvt_cell"
build = "cp tests/cases/planted_slvt.v build/fgm_packer/synth.v"
command = "python3 scripts/check_slvt.py build/fgm_packer/synth.v"
says = "1 x INVx1_ASAP7_75t_SL"
release = true

[[fault]]
name = "pin_on_the_east_edge"
build = "awk -f tests/faults/east_pin.awk build/fgm_packer/place.def > build/fgm_packer/place.moved.def && mv build/fgm_packer/place.moved.def build/fgm_packer/place.def"
command = "python3 scripts/check_floorplan.py build/fgm_packer/place.def"
says = "pin client_data[0] is on the east edge, expected west"
needs = ["build/fgm_packer/place.def"]
release = true
