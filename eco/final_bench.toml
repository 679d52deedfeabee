include = "signoff/gemv_top.limits.toml"
name = "gemv_top-final-bench"
design = "build/final/design.json"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"
