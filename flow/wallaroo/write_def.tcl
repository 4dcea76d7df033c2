# DEF of a database, for KLayout
# Environment: VIEW_DB and VIEW_DEF.
read_db $::env(VIEW_DB)
write_def $::env(VIEW_DEF)
