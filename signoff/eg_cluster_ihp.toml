include = "signoff/eg_cluster_ihp.limits.toml"
design = "designs/eg_cluster_ihp.json"
