# The reports go through a scratch file, since they print past with_output_to_variable.
proc report_text {command} {
    close [file tempfile scratch]
    uplevel 1 "$command > $scratch"
    set handle [open $scratch]
    set text [read $handle]
    close $handle
    file delete $scratch
    return $text
}
