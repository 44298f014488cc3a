# Shift model arcs

# Track the pin, the timing group and the table of each line
/^ *(pin|bus)\("/ {
  name = $0
  sub(/^ *(pin|bus)\("/, "", name)
  sub(/".*/, "", name)
  matched = (name ~ pin)
}

/^ *timing\(\) *\{/ {
  group_related = ""
  group_type = ""
}

/^ *related_pin *:/ {
  group_related = $0
  sub(/^[^"]*"/, "", group_related)
  sub(/".*/, "", group_related)
}

/^ *timing_type *:/ {
  group_type = $3
  sub(/;$/, "", group_type)
}

/^ *[a-z_]+\([a-z_0-9]*\) *\{/ {
  table = $1
  sub(/\(.*/, "", table)
}

# Shift the delay and constraint tables of the groups of one type and related pin on the matching pins.
# Transition tables keep their values, so that no slew turns negative.
/^ *values\("/ && matched && group_related == related && group_type == type && table !~ /transition/ {
  text = $0
  sub(/^ *values\("/, "", text)
  sub(/"\);.*$/, "", text)
  count = split(text, numbers, ",")
  shifted = ""
  for (i = 1; i <= count; i++) {
    shifted = shifted (i > 1 ? ", " : "") sprintf("%.5f", numbers[i] + shift)
  }
  indent = $0
  sub(/values.*$/, "", indent)
  print indent "values(\"" shifted "\");"
  tables++
  next
}

{ print }

# Report the count of shifted tables
END { print tables + 0 > "/dev/stderr" }
