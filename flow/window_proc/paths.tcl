set posterior_banks [cells_of_masters $pm_pattern [lindex $macro_masters 0]]
set path_groups [list \
  [list "from west links" [list -from [get_ports {fwd_in_* srv_rd_* srv_wb_*}]]] \
  [list "from east links" [list -from [get_ports cpl_rd_data*]]] \
  [list "to west links" [list -to [get_ports srv_rd_data*]]] \
  [list "to east links" [list -to [get_ports {fwd_out_* cpl_rd_en cpl_rd_addr* cpl_wb_*}]]] \
  [list "posterior memory reads" [list -from $posterior_banks]] \
  [list "posterior memory writes" [list -to $posterior_banks]]]
