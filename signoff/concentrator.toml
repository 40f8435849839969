include = "signoff/concentrator.limits.toml"
design = "designs/concentrator.json"
