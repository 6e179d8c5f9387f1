include = ["signoff/acl_top.limits.toml", "signoff/acl_top.power.toml"]
design = "designs/acl_top.json"
patience = 4

# -D part_work=FOLDER takes the partition's GDS from a partition built
# elsewhere (make PART_WORK=FOLDER), and -D views=FOLDER its views
[vars]
part_work = "build/acl_part"
views = "build/acl_top/views"

[files]
synth = "build/acl_top/results/1_synth.v"
odb = "build/acl_top/results/6_final.odb"
gds = "build/acl_top/results/6_final.gds"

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

# Scan chains are stitched after global placement, and the clock gates get
# their test enable then. Shift mode is flushed by scripts/scan_shift.py.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and clock-gate test enables are added in the layout flow"
