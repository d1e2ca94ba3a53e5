source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# The SDC marks the tied-high enable of the always-on clock gate unknown, and OpenSTA then warns at every timing
# update that the constant differs.
suppress_message STA 1521
