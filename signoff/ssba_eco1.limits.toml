include = "signoff/ssba.limits.toml"
