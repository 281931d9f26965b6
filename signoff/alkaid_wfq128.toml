include = ["signoff/alkaid_wfq128.limits.toml", "signoff/alkaid_wfq128.bumps.toml"]
design = "designs/alkaid_wfq128.json"

[vars]
build = "build/alkaid_wfq128"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memories, each with our own behavioural model
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# Scan is stitched after placement, so the RTL has its ports but no chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement"

# Injected memory errors and exact tags, in a bench of its own. The eighth run mixes single and
# double state-word errors in each copy. The collide runs place a weight write's read and an
# intake read of copy I on the grant loop's repair read in G+3, in one macro and in two.
[[extra_bench]]
top = "alkaid_wfq_fault_tb"
files = ["tb/wfq_tb_pkg.sv", "tb/alkaid_wfq_fault_tb.sv"]
plusargs = [
  "+test=headers +seed=21 +sram_flip_marked",
  "+test=fuzz +seed=22 +sram_flip=40",
  "+test=states +seed=23 +rf_flip=498:copy_i:2,1020:copy_g:2,2040:copy_:2",
  "+test=order +seed=24",
  "+test=order +seed=25",
  "+test=refills +seed=26",
  "+test=groups +seed=27",
  "+test=states +seed=28 +rf_flip=498:copy_i:1,1020:copy_g:1,2040:copy_:1,4080:copy_i:2,4080:copy_g:1,652:copy_g:2,652:copy_i:1",
  "+test=collide +seed=29 +rf_flip=1020:copy_g:2,498:copy_i:1",
  "+test=collide +seed=30 +rf_flip=1020:copy_g:2,498:copy_i:1",
]

# Gated macro clocks: each macro clock pin rises exactly in its access cycles, stays still at
# idle, and rises in every cycle while scan_en is high
[[extra_bench]]
top = "alkaid_wfq_clock_tb"
files = ["tb/wfq_tb_pkg.sv", "tb/alkaid_wfq_clock_tb.sv"]
plusargs = [
  "+test=traffic +seed=31",
  "+test=traffic +seed=32",
  "+test=scan +seed=33",
]

# A weight write of an idle function whose copy I word is lost, held off the write port by two
# grant-loop state writes while another grant reads copy G: the delayed write must still carry
# the merged last finish tag
[[extra_bench]]
top = "alkaid_wfq_merge_tb"
files = ["tb/wfq_tb_pkg.sv", "tb/alkaid_wfq_merge_tb.sv"]
plusargs = [
  "+test=merge +seed=41 +rf_flip=32640:copy_i:2",
  "+test=merge +seed=42 +rf_flip=32640:copy_i:2",
]

# Exact tags of a next head whose pending weight is followed by another function's weight write
# before the grant, for every function, and of new heads that start from a last finish tag with
# each value of its two low bits, one reset per trial so that V is known
[[extra_bench]]
top = "alkaid_wfq_tags_tb"
files = ["tb/wfq_tb_pkg.sv", "tests/benches/alkaid_wfq_tags_tb.sv"]
plusargs = [
  "+test=pending +seed=51",
  "+test=starts +seed=52",
]

# Large heads under a limited header type whose credits come back in bursts, which must leave
# within a hold and a return time of their tag becoming the earliest, and grant cycles around
# weight writes of idle functions and rewrites of a limited type's limit, which must lose none
[[extra_bench]]
top = "alkaid_wfq_config_tb"
files = ["tb/wfq_tb_pkg.sv", "tb/alkaid_wfq_config_tb.sv"]
plusargs = [
  "+test=large_ph12 +seed=61",
  "+test=large_ph7 +seed=62",
  "+test=large_np7 +seed=63",
  "+test=large_cpl12 +seed=68",
  "+test=large_pd256 +seed=69",
  "+test=large_npd256 +seed=70",
  "+test=large_cpld256 +seed=71",
  "+test=weight_idle +seed=64",
  "+test=weight_lone +seed=65",
  "+test=weight_credit +seed=66",
  "+test=limit_rewrite +seed=67",
]

# Function numbers stop at 127, so bit 7 of every function number that leaves is 0
[[allow]]
what = "constant_output"
names = ["eg_func[7]", "eg_hdr[87]", "in_free_func[7]"]
reason = "bit 7 of a rebuilt ID's function number and of the function outputs is 0 because functions stop at 127"

# The ID in DW1[31:16] is stripped at intake and rebuilt at egress
[[allow]]
what = "unread_input"
names = ["in_hdr[95]", "in_hdr[94]", "in_hdr[93]", "in_hdr[92]", "in_hdr[91]", "in_hdr[90]", "in_hdr[89]", "in_hdr[88]", "in_hdr[87]", "in_hdr[86]", "in_hdr[85]", "in_hdr[84]", "in_hdr[83]", "in_hdr[82]", "in_hdr[81]", "in_hdr[80]"]
reason = "the requester or completer ID in DW1[31:16] is not stored; egress rebuilds it from the bus and function numbers"

# Hand-off views, committed under handoff/ by make handoff LEVEL=alkaid_wfq128: the abstract, the
# timing views and the constraints, whose cell is named alkaid_wfq128. The netlists, SPEF and GDS
# are build products.
[[rebuilt]]
committed = "handoff/alkaid_wfq128.lef"
built = "$build/handoff/alkaid_wfq128.lef"

[[rebuilt]]
committed = "handoff/alkaid_wfq128_*.lib"
built = "$build/handoff/alkaid_wfq128_*.lib"

[[rebuilt]]
committed = "handoff/alkaid_wfq128_*.sdc"
built = "$build/handoff/alkaid_wfq128_*.sdc"

# The clock gating of release 1.1 throughout: peak workload at 60 mW or less
[[goal]]
figure = "power_mw"
max = 60

