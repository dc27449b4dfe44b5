include = "signoff/eg_cluster_asap7.limits.toml"
design = "designs/eg_cluster_asap7.json"
