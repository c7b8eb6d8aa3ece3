set prefix [file join $::env(FLOW_REPORTS) $report_stage]

# INSERTION AND SKEW
set clock_report [open $prefix.clock.rpt w]
foreach scene {SS FF} {
    utl::redirectStringBegin
    report_clock_latency -scenes $scene -digits 1
    report_clock_skew -setup -scenes $scene -digits 1
    report_clock_skew -hold -scenes $scene -digits 1
    set text [utl::redirectStringEnd]
    puts $clock_report "scene $scene\n$text"
    puts $text
}
close $clock_report
