# The neighbours' offsets of the top's functional SDC, kept as two numbers in its hand-off copy

# The SDC's text with the block that works out the offsets (from "set neighbour_arrival" to the
# line that ends in "input_offset output_offset") replaced by the two values in ps; an error if
# the text holds no such block or more than one.
proc offsets_as_numbers {text input_offset output_offset} {
    set pattern {\nset neighbour_arrival .*? input_offset output_offset\n}
    set blocks [regexp -all $pattern $text]
    if {$blocks != 1} { error "the neighbours' offsets are not worked out in one block ($blocks found)" }
    set values [format "\n# Neighbours' offsets at SS and FF on the final layout\nset input_offset %.1f\nset output_offset %.1f\n" \
        $input_offset $output_offset]
    regsub $pattern $text $values text
    return $text
}
