# The router writes back the access points of the classes it saw, and a cell outside its window can be
# left holding one that it replaced, which crashed the next session's reading of the database. Every
# session works out its own access points, so those in the database are cleared first.
proc clear_access_points {block} {
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  foreach lib [[$block getDb] getLibs] {
    foreach master [$lib getMasters] {
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          for {set index [expr {[llength [$mpin getPinAccess]] - 1}]} {$index >= 0} {incr index -1} {
            $mpin clearPinAccess $index
          }
        }
      }
    }
  }
}
