set ::so::volts "1.2"
set ::so::watts [list "u_cell_a" "1.2e-04" "u_cell_b" "9.6e-05" "u_cell_c" "1.2e-04" "u_cell_d" "9.6e-05"]
set ::so::sources [list [list "TopMetal1" [list "18000" "0" "22000" "100000"]]]
