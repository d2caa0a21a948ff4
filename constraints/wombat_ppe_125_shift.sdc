# ============================================================================
#  wombat_ppe_125_shift.sdc Scan shift mode, 125 MHz grade, IHP SG13G2
# ============================================================================
# The grade's periods, then the mode's constraints, which both grades share
source [file join [file dirname [info script]] grade_125.sdc]
source [file join [file dirname [info script]] mode_shift.sdc]
