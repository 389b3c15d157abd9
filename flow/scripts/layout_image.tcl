# picture of a placed or routed database for the README; environment: IMAGE_DB, IMAGE_OUT
read_db $::env(IMAGE_DB)
gui::show "source [file join [file dirname [info script]] layout_view.tcl]" false
