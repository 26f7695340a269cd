# A second bench of uasp: the design's twelve-run bench with a monitor bound to each staging macro's
# model, which fails on a row read twice without a write between, a bank pair written and never read,
# or fewer than 16 macros watched (run mutants-3). The design's own bench cannot bind, so it stands
# here, and counts for bench and mutants, though not at a release.
[[extra_bench]]
top = "staging_pins_tb"
files = ["model/uasp_model.sv", "tb/uasp_tb.sv", "tb/staging_pins_tb.sv"]
inc = ["tb"]
plusargs = ["+test=registers", "+test=early_status"]
