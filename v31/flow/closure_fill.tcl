# Metal fill of a closure round's database, written as DEF for extraction
# The parasitics of each round are extracted from the layout with its metal fill, as sign-off reads the
# final layout. The round itself works on the database without metal fill.

read_db $::env(DATABASE_IN)
density_fill -rules $::env(FILL_CONFIG)
write_def $::env(DEF)
