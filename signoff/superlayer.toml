include = "signoff/superlayer.limits.toml"
design = "designs/superlayer.json"
