# DEF of a database, for a session that reads the layout from LEF and DEF
# DEF_DB names the database and DEF_FILE the DEF to write.

read_db $::env(DEF_DB)
write_def $::env(DEF_FILE)
