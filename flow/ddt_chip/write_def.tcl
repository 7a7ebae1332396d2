# One stage database out as DEF, for the tools that read no database of
# this router.
read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
