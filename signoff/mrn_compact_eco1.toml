include = ["signoff/mrn_compact.limits.toml", "signoff/mrn_compact.power.toml"]
design = "build/mrn_compact_eco1/design.json"

[files]
synth = "build/mrn_compact_eco1/synth/mrn.v"
def = "build/mrn_compact_eco1/final/mrn.def"
gds = "build/mrn_compact_eco1/final/mrn.gds"

# RELEASE 3.0 AS THE START
# The ECO swaps the drivers of the fold nets and gates the record write enables on spares,
# in metal alone. The power grid on M8 and M9 and the vias to them carry no signal and
# stay as they are.
[frozen]
start = "build/mrn_compact/final/mrn.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "release 3.1 is release 3.0 with the predictor bank taken from the fold's low bits and no record write under a flush or in reset, made in metal alone"

# ECO TARGETS
# A metal-only change: no cell is added, removed, moved or resized. The gate-level plan
# of the bank interleave swaps the drivers of six fold nets in each of the eight slots
# (48 nets) and puts 18 spare buffers on the weakest new drivers of the bank decode (18
# new nets, and 7 cluster tie nets that lose a pin), 73 nets. The record write plan puts
# a spare AO22 on each of the four record banks' functional write enables and one spare
# OA22 on the shared term of the flush's complement and rst_n: 4 enables that leave their
# collar mux, 5 new nets, one flush net and one rst_n net that reach the OA22, and the 2
# cluster tie nets that its spares leave, 13 nets. No net is in both plans, so 86 in all;
# every other net is held while those are routed.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 86

# Lanes per group of straight-line code that read their bank (Interface, Hash)
[[goal]]
figure = "bench_straight_line_lookups_per_group"
min = 3.9

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

[[mode]]
name = "func"
sdc = ["constraints/mrn_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrn_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mrn_mbist.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = [
    "cfg_req_data[4]", "cfg_req_data[5]",
    "cfg_req_data[6]", "cfg_req_data[7]", "cfg_req_data[8]", "cfg_req_data[9]",
    "cfg_req_data[10]", "cfg_req_data[11]", "cfg_req_data[12]", "cfg_req_data[13]",
    "cfg_req_data[14]", "cfg_req_data[15]", "cfg_req_data[24]", "cfg_req_data[25]",
    "cfg_req_data[26]", "cfg_req_data[27]", "cfg_req_data[28]", "cfg_req_data[29]",
    "cfg_req_data[30]"
]
reason = "request word bits 30:24 are reserved and write data bits 15:4 carry no register field (Interface, Configuration packets)"

[[allow]]
what = "unread_input"
names = [
    "rn_pc[0]", "rn_pc[1]", "rn_pc[32]", "rn_pc[33]", "rn_pc[64]", "rn_pc[65]", "rn_pc[96]",
    "rn_pc[97]", "rn_pc[128]", "rn_pc[129]", "rn_pc[160]", "rn_pc[161]", "rn_pc[192]",
    "rn_pc[193]", "rn_pc[224]", "rn_pc[225]"
]
reason = "the hash takes PC bits 31:2 of each slot, so bits 1:0 are not read (Interface, Hash)"

[[allow]]
what = "constant_output"
names = [
    "cfg_rsp_data[18]", "cfg_rsp_data[19]", "cfg_rsp_data[20]", "cfg_rsp_data[21]",
    "cfg_rsp_data[22]", "cfg_rsp_data[23]", "cfg_rsp_data[24]", "cfg_rsp_data[25]",
    "cfg_rsp_data[26]", "cfg_rsp_data[27]", "cfg_rsp_data[28]", "cfg_rsp_data[29]",
    "cfg_rsp_data[30]"
]
reason = "response word bits 30:18 are 0 by the packet format (Interface, Configuration packets)"
