# wendover_ime sign-off configuration
include = ["signoff/wendover_ime.limits.toml", "signoff/wendover_ime.bumps.toml"]
design = "design.json"
# drc and lvs read the top's whole GDS with its eight engines, so every tool gets six times its
# usual time.
patience = 6

[files]
synth = "build/wendover_ime/1_synth.v"
odb = "build/wendover_ime/6_final.odb"
gds = "build/wendover_ime/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wendover_ime/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wendover_ime/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/wendover_ime/capture.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "ime_engine"
lef = "build/ime_engine/views/ime_engine.lef"
gds = "build/ime_engine/6_final.gds"
lib = { slow = "build/ime_engine/views/ime_engine_SS.lib", typical = "build/ime_engine/views/ime_engine_TT.lib", fast = "build/ime_engine/views/ime_engine_FF.lib" }

# The bump feed points are written by the power grid stage and committed for sign-off
[[rebuilt]]
committed = "signoff/wendover_ime.bumps.toml"
built = "build/wendover_ime/reports/bumps.toml"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplanning and stitched after global placement by the flow's own script"

# Budgets of the test ports and of the functional ports in shift
# The shift budgets are the project's own: the tester strobes a chain's scan_out and changes
# its scan_in while that chain's phase clock is low.
[[timing.port]]
name = "scan_phase*"
modes = ["shift"]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "ctu_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "ref_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "refill_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Ports that the word formats fix
# Synthesis ties these bits low. In the refill requests, bits [15:0] and [60:56] are 0 by the
# format, X and x are multiples of 16, Y and y even, and the column and row counts take only the
# values 16, 80 and 63 + F. In the result words, the bits between the fields and above the cost
# are 0, and the word type (8 or 1) never sets bits 125 and 126. The specification's interface
# section sets each of these.
[[allow]]
what = "constant_output"
names = ["refill_data[0]", "refill_data[1]", "refill_data[2]", "refill_data[3]", "refill_data[4]", "refill_data[5]",
    "refill_data[6]", "refill_data[7]", "refill_data[8]", "refill_data[9]", "refill_data[10]", "refill_data[11]",
    "refill_data[12]", "refill_data[13]", "refill_data[14]", "refill_data[15]", "refill_data[16]",
    "refill_data[32]", "refill_data[33]", "refill_data[34]", "refill_data[35]",
    "refill_data[50]", "refill_data[51]", "refill_data[53]", "refill_data[55]", "refill_data[56]", "refill_data[57]",
    "refill_data[58]", "refill_data[59]", "refill_data[60]",
    "res_data[26]", "res_data[27]", "res_data[28]", "res_data[29]", "res_data[30]", "res_data[31]",
    "res_data[42]", "res_data[43]", "res_data[44]", "res_data[45]", "res_data[46]", "res_data[47]",
    "res_data[72]", "res_data[73]", "res_data[74]", "res_data[75]", "res_data[76]", "res_data[77]", "res_data[78]",
    "res_data[79]", "res_data[80]", "res_data[81]", "res_data[82]", "res_data[83]", "res_data[84]", "res_data[85]",
    "res_data[86]", "res_data[87]", "res_data[88]", "res_data[89]", "res_data[90]", "res_data[91]", "res_data[92]",
    "res_data[93]", "res_data[94]", "res_data[95]", "res_data[96]", "res_data[97]", "res_data[98]", "res_data[99]",
    "res_data[100]", "res_data[101]", "res_data[102]", "res_data[103]", "res_data[104]", "res_data[105]",
    "res_data[106]", "res_data[107]", "res_data[108]", "res_data[109]", "res_data[110]", "res_data[111]",
    "res_data[112]", "res_data[113]", "res_data[114]", "res_data[115]", "res_data[116]", "res_data[117]",
    "res_data[118]", "res_data[119]", "res_data[120]", "res_data[121]", "res_data[122]", "res_data[123]",
    "res_data[125]", "res_data[126]"]
reason = "bits that the interface's word formats fix: reserved bits are 0, request coordinates are aligned and the counts and word types take fixed values"

# Crossings between clk_core and clk_fabric
# The reference FIFO (fabric to core) and the refill FIFO (core to fabric) pass their pointers
# in Gray code, each bit through a two-stage synchronizer, and their words are read only below
# the synchronized write pointer.
[[crossing]]
scheme = "synchroniser"
from = ["u_dispatcher.u_ref_read.g_sync[*].u_sync.data_in_reg", "u_fabric_port.u_ref_write.g_sync[*].u_sync.data_in_reg",
    "u_fabric_port.u_refill_read.g_sync[*].u_sync.data_in_reg", "u_refill_write.g_sync[*].u_sync.data_in_reg"]
reason = "Gray-coded pointers of the reference and refill FIFOs, a two-stage synchronizer each bit"

[[crossing]]
scheme = "qualified"
from = ["u_ref_slice*.g_entry[*].word[*]_reg"]
to = ["broadcast_hub[*]_reg"]
reason = "reference FIFO words, read in the core domain only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_refill_slice*.g_entry[*].word[*]_reg"]
to = ["refill_data[*]_reg", "u_fabric_port.request_words[*]_reg"]
reason = "refill FIFO words, read in the fabric domain only below the synchronized write pointer"

# Resets: each is synchronized into both domains in func; test mode bypasses the synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stages[*]_reg", "u_core_reset_in_fabric.stages[*]_reg"]
modes = ["func"]
reason = "the core reset, asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["rst_fabric_n"]
to = ["u_fabric_reset.stages[*]_reg", "u_fabric_reset_in_core.stages[*]_reg"]
modes = ["func"]
reason = "the fabric reset, asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["capture"]
reason = "test mode bypasses the reset synchronizers, so the tester drives the resets directly and holds them steady around each capture pulse"

# Scan ports outside shift
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_engine*.scan_in"]
reason = "scan inputs are read only while scan_en is 1, in shift; in func and capture the engines' scan inputs are held by scan_en 0"

[[crossing]]
scheme = "static"
from = ["u_ref_slice*.g_entry[*].word[*]_reg"]
to = ["scan_out"]
reason = "a chain's last flop drives its scan_out, which the tester reads only in shift, on the chain's own shift clock"
# The chains are stitched by location, so the fabric-clock flops that end them follow the layout:
# in run 015 some were refill_read_address registers, in run 016 only reference FIFO words.
