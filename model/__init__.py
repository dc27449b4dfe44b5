"""Reference model of eg_cluster."""
