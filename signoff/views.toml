include = "signoff/benches.toml"
# committed hand-off views, compared with those that `make views` builds from the final database
[[rebuilt]]
committed = "views/uasp.lef"
built = "build/uasp/views/uasp.lef"

[[rebuilt]]
committed = "views/uasp_*.lib"
built = "build/uasp/views/uasp_*.lib"

[[rebuilt]]
committed = "views/uasp_*.sdc"
built = "build/uasp/views/uasp_*.sdc"

[[rebuilt]]
committed = "views/uasp_schedule.*"
built = "build/uasp/views/uasp_schedule.*"
