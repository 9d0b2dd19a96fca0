include = "signoff/landfall_asap7.limits.toml"
design = "designs/landfall_asap7.json"
