source flow/gemv_bank/backend.tcl
