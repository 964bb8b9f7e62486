# Jackdaw-PRC limits, narrow revision

include = "signoff/jackdaw_prc_common.limits.toml"
