include = ["signoff/acl_top.limits.toml", "signoff/acl_top.power.toml"]
design = "designs/acl_top.json"
patience = 4

# -D part_work=FOLDER takes the partition's GDS from a partition built
# elsewhere (make PART_WORK=FOLDER), -D views=FOLDER its views, and
# -D top_work=FOLDER the top from another build (make TOP_WORK=FOLDER)
[vars]
part_work = "build/acl_part"
views = "build/acl_top/views"
top_work = "build/acl_top"

[files]
synth = "$top_work/results/1_synth.v"
odb = "$top_work/results/6_final.odb"
gds = "$top_work/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acl_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acl_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The hardened partition, with the views that the top was built from. The
# top's layout reads the abstract whose M5 and M6 obstructions stand as
# routing blockages of the top instead (flow/acl_top/part_obstructions.py).
[[macro]]
name = "acl_part"
lef = "$views/acl_part_top.lef"
gds = "$part_work/results/6_final.gds"
lib = { slow = "$views/acl_part_slow.lib", typical = "$views/acl_part_typical.lib", fast = "$views/acl_part_fast.lib" }

# Scan chains are stitched after global placement. The clock gates are in
# the RTL with scan_en as their test enable, so only the chains are added
# here. Shift mode is flushed by scripts/scan_shift.py.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow"

# STATUS is the only readable register, and its bits 2 to 7 and 16 to 31
# are unused
[[allow]]
what = "constant_output"
names = ["cfg_rdata[2]", "cfg_rdata[3]", "cfg_rdata[4]", "cfg_rdata[5]", "cfg_rdata[6]", "cfg_rdata[7]",
         "cfg_rdata[16]", "cfg_rdata[17]", "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]",
         "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]",
         "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "unused STATUS bits read as zero"

# Crossings between clk and cfg_clk, and the two resets
[[crossing]]
scheme = "synchroniser"
from = ["core_ready", "parity_status", "u_cmd_sync.ack", "u_cmd_sync.ack_seq", "u_cmd_sync.cmd_req"]
reason = "levels that hold through the command handshake, each through acl_sync's two stages"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.reset_stage1", "u_core_reset_sync.reset_stage2"]
reason = "core reset, asserted at once and released on clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.reset_stage1", "u_cfg_reset_sync.reset_stage2"]
reason = "config reset, asserted at once and released on cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_sync.hold_target", "u_cmd_sync.hold_payload", "u_cmd_sync.hold_partition",
        "u_cmd_sync.hold_index", "u_cmd_sync.hold_seq"]
reason = "held from cmd_req rising until busy clears; the core captures them only once the synchronized request is seen"
