# An SLVT cap of 1%, below the share that timing repair leaves
set slvt_cap_pct 1.0
