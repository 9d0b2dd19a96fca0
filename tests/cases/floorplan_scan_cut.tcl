# Copy of a placed database with the scan input of one flop cut
read_db $::env(PLACED)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  foreach pin {SCD SI} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
      puts "Cut the scan input of [$inst getName]"
      write_db $::env(BROKEN)
      exit
    }
  }
}
error "no connected scan input found"
