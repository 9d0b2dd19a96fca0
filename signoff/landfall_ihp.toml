include = "signoff/landfall_ihp.limits.toml"
design = "designs/landfall_ihp.json"
