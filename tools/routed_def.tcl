# =============================================================================
# routed_def.tcl  DEF of a laypnr database
# =============================================================================
# openroad can't read laypnr's databases, so layouts pass to it as DEF.

read_db $env(DESIGN_DB)
write_def $env(DEF_OUT)
