set failures 0
proc result {ok item text} {
    if {$ok} {
        puts "pass  $item: $text"
    } else {
        puts "FAIL  $item: $text"
        incr ::failures
    }
}
