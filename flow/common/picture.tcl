# Small layout picture of a database for the run records
# Usage: INPUT=db.odb PICTURE=out.png openroad -exit -no_init picture.tcl

read_db $::env(INPUT)
save_image -width 480 $::env(PICTURE)
