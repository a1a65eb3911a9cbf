# Release 1.2 with power taken on the rate80 run, for the power recovery's figures before the change. It is run
# with --only power and its own --out, and is not one of the release configurations.
include = "signoff/misima_sync_eco1.toml"

[power]
workload = "test=rate80"
