# Input pins on a net: on a lane bit's port net its port buffer, on the buffer's output net its
# capture flop.
proc ::net_input_pins {net} {
  lmap iterm [$net getITerms] { expr {[[$iterm getMTerm] getIoType] eq "INPUT" ? $iterm : [continue]} }
}
