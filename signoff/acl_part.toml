include = "signoff/acl_part.limits.toml"
design = "designs/acl_part.json"
patience = 2

# -D work=FOLDER judges a partition built elsewhere (make PART_WORK=FOLDER)
[vars]
work = "build/acl_part"

[files]
synth = "$work/results/1_synth.v"
odb = "$work/results/6_final.odb"
gds = "$work/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acl_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acl_part_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Port budgets, derived from the top's timing (see the partition SDC). The
# key bus reaches every column at least 50 ps after the mean clock arrival at
# FF, which the top's hold check at the partition pins holds it to.
[[timing.port]]
name = ["lk_valid", "lk_write", "lk_data"]
modes = ["func"]
input_ns = [0.05, 0.571]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.571]

[[timing.port]]
name = ["cd_hit", "cd_priority", "cd_rule", "cd_parity_error"]
modes = ["func"]
output_ns = [0.0, 0.476]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.476]
output_ns = [0.0, 0.476]

# The key bus keeps its 50 ps minimum in shift mode, where the rest of the
# ports have 30% of the shift period outside. This entry comes before "*",
# since the first entry that matches binds.
[[timing.port]]
name = ["lk_valid", "lk_write", "lk_data"]
modes = ["shift"]
input_pct = [0.5, 30.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Scan chains are stitched after global placement. The clock gates are in
# the RTL with scan_en as their test enable, so only the chains are added
# here. Shift mode is flushed by scripts/scan_shift.py.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow"

# The partition has no reset synchronizer, and its clock gates take scan_en as
# their test enable, so test_mode is carried for the uniform scan interface.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "kept for the top's uniform scan port set; no partition logic needs it"
