include = "signoff/qcu_top_common.toml"

# the patched copy of the sources from make eco-sources; the design file is
# written there with the copy's own folder in its paths
design = "$eco_src/designs/qcu_top_eco.json"

[vars]
eco_src = "build/eco/src"
closed_results = "build/topflow/orfs/results/asap7/qcu_top/base"

# the top itself is the closed one. only the slices' views and GDS come from
# the late change's run, given with -D as for the closed top. the start is the
# closed top's DEF, because sign-off refuses the final layout as its own start
# and the top's database is a copy of the closed one.
[frozen]
start = "$closed_results/6_final.def"
keep = ["netlist", "placement", "pins", "outline"]
reason = "the late change is taken inside the slice, and the top around it stays as it was closed"
