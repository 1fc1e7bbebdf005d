# Sign-off of the top level mfi_top
include = ["signoff/mfi_top.limits.toml", "signoff/mfi_top.timing.toml", "signoff/mfi_top.layout.toml"]
design = "designs/mfi_top.json"

# Memories
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
