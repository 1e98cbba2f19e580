read_db $::env(PICTURE_DB)
gui::show "source flow/layout_view.tcl" false
