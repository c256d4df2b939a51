# =============================================================================
# fsync_version1.toml
# Sign-off settings of the version 1 levels
# =============================================================================

# The released design, built by the fsync and fsync_eco levels
design = "design.json"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register has a field in write-data bits 13 to 15 or 26 to 31, and the slave decodes a transfer from htrans[1] alone, which tells NONSEQ and SEQ from IDLE and BUSY"
