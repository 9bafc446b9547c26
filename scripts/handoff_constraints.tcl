source scripts/read_cells.tcl
read_cells $::env(PLATFORM_DIR) $::env(CORNER) 0
foreach library $::env(EXTRA_LIBS) {
  read_liberty $library
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# The port budgets count from the mean clock arrival, which the constraints
# find only with the tree propagated. write_sdc then names the register that
# stands for that arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp -digits 4 $::env(OUT)
puts "constraints: [file tail $::env(SDC)] written as [file tail $::env(OUT)]"
