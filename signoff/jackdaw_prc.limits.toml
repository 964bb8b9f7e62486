# Jackdaw-PRC limits, base outline

include = "signoff/jackdaw_prc_common.limits.toml"
