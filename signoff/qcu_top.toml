include = "signoff/qcu_top.limits.toml"
design = "designs/qcu_top.json"

[[mode]]
name = "func"
sdc = ["constraints/qcu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qcu_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]
