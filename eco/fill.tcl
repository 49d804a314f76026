# Fill of the ECO

read_db $::env(DATABASE_IN)

# Fill the rows and the metal layers
filler_placement $::env(FILL_CELLS)
check_placement
density_fill -rules $::env(FILL_CONFIG)

# Connect the supply pins of every cell
global_connect
write_db $::env(DATABASE_OUT)
