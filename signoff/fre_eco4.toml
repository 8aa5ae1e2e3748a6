include = "signoff/fre.limits.toml"
name = "fre_eco4"
design = "$eco_src/design.json"

# The design with ECO 1's, ECO 2's, ECO 3's and ECO 4's patches applied, as make writes it.
[vars]
eco_src = "build/fre_eco4/src"

[files]
synth = "build/fre_eco4/synth/fre_synth.v"
def = "build/fre_eco4/final/fre.def"
gds = "build/fre_eco4/final/fre.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/fre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fre_shift.sdc"]

# PORT DRIVERS AND SCAN BUDGETS

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.178]
output_ns = [0.0, 0.178]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# STRUCTURE

[[allow]]
what = "constant_output"
names = ["pkt_data[212]", "pkt_data[213]", "pkt_data[214]", "pkt_data[215]", "pkt_data[216]", "pkt_data[217]", "pkt_data[218]", "pkt_data[219]", "pkt_data[220]", "pkt_data[221]", "pkt_data[222]", "pkt_data[223]", "pkt_data[224]", "pkt_data[225]", "pkt_data[226]", "pkt_data[227]", "pkt_data[228]", "pkt_data[229]", "pkt_data[230]", "pkt_data[231]", "pkt_data[232]", "pkt_data[233]", "pkt_data[234]", "pkt_data[235]", "pkt_data[236]", "pkt_data[237]", "pkt_data[238]", "pkt_data[239]"]
reason = "flit bits 239 to 212 are zero by the flit format"

[[allow]]
what = "unread_input"
names = ["csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "no register is wider than 16 bits, so write data bits 31 to 16 are ignored as the specification says"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into the two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.bundle_req_reg", "u_csr.counter_req_reg", "u_config_sync.bundle_ack_reg", "u_config_sync.counter_ack_reg", "u_config_sync.core_status_reg", "u_config_sync.core_reset_status_reg", "u_config_sync.core_enable_status_reg", "u_config_sync.core_held_status_reg"]
reason = "four-phase request and acknowledge of the bundle push and the counter read, and the status bits, each bit through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr.bundle_reg", "u_csr.counter_index_reg", "u_config_sync.snapshot_reg"]
reason = "held data of the four-phase handshakes: the bundle and the counter index are held while the request is up, the snapshot while the acknowledge is up, and each is loaded on the far side only when the synchronized request or acknowledge arrives"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops after the floorplan and stitched into 16 chains after global placement; the RTL declares the scan ports, ties scan_out to 0 and uses scan_en only as the clock gates' test enable"

# PIN COMPATIBILITY

[frozen]
start = "build/fre_eco1/final/fre.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.8 replaces release 1.7 in the node pin for pin: the integration team swaps the views of the four instances and moves nothing, so the outline, every pin and the order of the pins on each edge stay as releases 1.3 to 1.7 have them; cells, wires and the clock tree are built anew at 1.125 GHz"

# GOALS

# The die taken for release 1.2: the outline of release 1.1, 117.504 x 172.8 um.
[[goal]]
figure = "die_area_um2"
max = 20305
