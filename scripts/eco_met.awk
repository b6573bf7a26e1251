# Exit 0 when every scene of an ECO round's slack report meets setup and hold, 1 when one misses, 2 when the
# report cannot be read

$1 ~ /^(func|shift)_(slow|fast)$/ {
  scenes++
  if (NF != 5) {
    broken = 1
  } else if ($2 < 0 || $4 < 0) {
    missed = 1
  }
}

END {
  if (broken || scenes != 4) {
    printf "eco_met: FAIL %s has %d readable scenes, 4 expected\n", FILENAME, scenes
    exit 2
  }
  if (missed) {
    printf "eco_met: %s misses setup or hold\n", FILENAME
    exit 1
  }
  printf "eco_met: %s meets setup and hold\n", FILENAME
}
