# ============================================================================
#  wombat_ppe_bist.sdc    Memory BIST mode, 115 MHz grade, IHP SG13G2
# ============================================================================
# The grade's periods, then the mode's constraints, which both grades share
source [file join [file dirname [info script]] grade_115.sdc]
source [file join [file dirname [info script]] mode_bist.sdc]
