# Metal-only check of the functional ECO test: the changed layout against the signed-off one
include = ["signoff/alkaid_wfq.limits.toml"]
name = "functional-eco-test"
design = "design.json"

[vars]
build = "build/functional-eco-test"
start = "build/functional-eco-test/signed_off/final.def"

[files]
def = "$build/final.def"

[frozen]
start = "$start"
keep = ["base_layers", "pins", "outline"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]
