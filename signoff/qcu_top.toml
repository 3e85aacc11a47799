include = "signoff/qcu_top_common.toml"
design = "designs/qcu_top.json"
