# ============================================================================
# are_top_eco.shift.sdc  ECO revision of the top, scan shift mode
# ============================================================================

# The shift mode keeps half the shift period for every port in both
# revisions, so the base revision's constraints apply unchanged.
source [file join [file dirname [file normalize [info script]]] are_top.shift.sdc]
