# drivers at the inputs
# Kept apart from the mode files, so that timing views can be written from
# constraints without a driving cell.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
