# Setup repair before detailed routing

# Change only the cells of failing paths, each step timed, instead of sizing
# every cell for slack and area whenever an endpoint fails
set setup_repair_options {-few_cells}
