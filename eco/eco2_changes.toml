# ====================================================================
# eco2_changes.toml    Change list of the metal-only ECO 2
# ====================================================================

# Written from the difference between the derivative's pxe_apb.sv and
# ECO 2's. A net of the derivative is named by the pin that drives it
# (instance/pin in its routed database); a new net by the gate that
# drives it. Every new gate is a spare of the named function, taken by
# the metal-only stage.

# --------------------------------------------------------------------
# Slave error
# --------------------------------------------------------------------

# apb_pslverr becomes the old error with !(apb_pwrite && read_only)
# joined at its end. _1320_/Y is the old error, the input of the port's
# final buffer output154; _1113_/Y is read_only (ID, STATUS, ESTIMATES or
# DROPPED). apb_pwrite is taken again from its inverse _1118_/Y, since
# its input buffer input47 is a weak hold buffer: with the long branch to
# the APB spares on its own net, the port's hold arc in the timing model
# came out 22 ps more pessimistic than flat timing (run r51).
[[gate]]
name     = "write"
function = "INV"
inputs   = { A = "_1118_/Y" }

[[gate]]
name     = "error_inverse"
function = "INV"
inputs   = { A = "_1320_/Y" }

[[gate]]
name     = "error"
function = "AOI21"
inputs   = { A1 = "write", A2 = "_1113_/Y", B = "error_inverse" }

[[move]]
pin = "output154/A"
to  = "error"

# --------------------------------------------------------------------
# ID bits 0 and 1
# --------------------------------------------------------------------

# ID bits 0 and 1 turn from 1 to 0. Each port's final buffer took the
# inverse of an OR5 through an inverter; a NOR2 of the same OR5 and the
# ID select (_1106_/Y, apb_paddr == 0) takes the inverter's place, and
# the inverter is left without a load.
[[gate]]
name     = "read_data_0"
function = "NOR2"
inputs   = { A = "_1130_/Y", B = "_1106_/Y" }

[[move]]
pin = "output121/A"
to  = "read_data_0"

[[gate]]
name     = "read_data_1"
function = "NOR2"
inputs   = { A = "_1137_/Y", B = "_1106_/Y" }

[[move]]
pin = "output132/A"
to  = "read_data_1"

# --------------------------------------------------------------------
# ID bit 2
# --------------------------------------------------------------------

# ID bit 2 turns from 0 to 1: the old bit ORed with the ID select while
# a read is answered (_1119_/Y, access && !apb_pwrite && !access_error)
[[gate]]
name     = "read_data_2_inverse"
function = "AOI21"
inputs   = { A1 = "_1119_/Y", A2 = "_1106_/Y", B = "_1148_/Y" }

[[gate]]
name     = "read_data_2"
function = "INV"
inputs   = { A = "read_data_2_inverse" }

[[move]]
pin = "output143/A"
to  = "read_data_2"

# --------------------------------------------------------------------
# Constants and freed cells
# --------------------------------------------------------------------

# No pin of the change is constant. The two inverters that the NOR2s
# replace are left without a load; the stage ties their inputs and
# checks that it finds exactly these.
[expected]
freed = ["_1131_", "_1138_"]
