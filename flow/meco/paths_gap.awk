# Sets each counter endpoint's stage slack (first file) beside its slack on
# sign-off's extraction at SS (setup, second file) and FF (hold, third).
FNR == 1 {
  file++
  next
}
file == 1 {
  setup[$1] = $2
  hold[$1] = $3
  next
}
file == 2 {
  gap = $2 - setup[$1]
  check("setup at SS", $1, gap, $2)
  setup_endpoints++
  next
}
file == 3 {
  gap = $3 - hold[$1]
  check("hold at FF", $1, gap, $3)
  endpoints++
}

function check(kind, endpoint, gap, slack) {
  if (!(kind in low) || gap < low[kind]) {
    low[kind] = gap
  }
  if (!(kind in high) || gap > high[kind]) {
    high[kind] = gap
  }
  size = gap < 0 ? -gap : gap
  if (!(kind in largest) || size > largest[kind]) {
    largest[kind] = size
    largest_at[kind] = endpoint
  }
  if (!(kind in worst) || slack < worst[kind]) {
    worst[kind] = slack
    worst_at[kind] = endpoint
  }
  if (gap < -5) {
    optimistic++
    printf "stage slack over sign-off's extraction by %.1f ps, %s: %s\n", -gap, kind, endpoint
  }
}

END {
  for (kind in low) {
    printf "%s: sign-off's extraction %+.1f to %+.1f ps against the stage (largest at %s); worst %.1f ps into %s\n", \
      kind, low[kind], high[kind], largest_at[kind], worst[kind], worst_at[kind]
  }
  if (setup_endpoints != 64 || endpoints != 64) {
    print "changed paths FAIL: " setup_endpoints " endpoints at SS and " endpoints " at FF, 64 expected"
    exit 1
  }
  if (optimistic > 0) {
    print "changed paths FAIL: the stage reads " optimistic " endpoints over sign-off's extraction by more than 5 ps"
    exit 1
  }
}
