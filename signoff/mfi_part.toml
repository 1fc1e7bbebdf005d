# Sign-off of the partition mfi_part
include = ["signoff/mfi_part.limits.toml", "signoff/mfi_part.timing.toml", "signoff/mfi_part.layout.toml"]
design = "designs/mfi_part.json"

# Memories
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# Table macro of the top, simulated around the partition by the top's bench
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
