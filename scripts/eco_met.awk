# Exit 0 when an ECO round's slack report meets setup and hold in every scene and its electrical report shows
# no slew or capacitance violation, 1 when either misses, 2 when the slack report cannot be read. Fanout
# violations are left to the sign-off command, which does not count antenna diodes as fanout.

BEGIN {
  if (ARGC != 3) {
    print "eco_met: FAIL name the slack report and the electrical report"
    exit 2
  }
}

FILENAME == ARGV[1] && $1 ~ /^(func|shift)_(slow|fast)$/ {
  scenes++
  if (NF != 5) {
    broken = 1
  } else if ($2 < 0 || $4 < 0) {
    missed = 1
  }
}

FILENAME == ARGV[2] && /^max (slew|capacitance)$/ {
  section = "limit"
}

FILENAME == ARGV[2] && /^max fanout$/ {
  section = ""
}

FILENAME == ARGV[2] && section == "limit" && /\(VIOLATED\)/ {
  violations++
}

END {
  if (ARGC != 3) {
    exit 2
  }
  if (broken || scenes != 4) {
    printf "eco_met: FAIL %s has %d readable scenes, 4 expected\n", ARGV[1], scenes
    exit 2
  }
  if (missed || violations) {
    printf "eco_met: misses setup or hold, or has %d slew and capacitance violations\n", violations
    exit 1
  }
  printf "eco_met: meets setup and hold, no slew or capacitance violation\n"
}
