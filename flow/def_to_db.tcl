# ====================================================================
# def_to_db.tcl    Reads a layout DEF into a database
# ====================================================================

foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(STAGE_DEF)
write_db $::env(STAGE_OUT)
