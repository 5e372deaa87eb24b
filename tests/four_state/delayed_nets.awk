# ports of each cell
/^[[:space:]]*module[[:space:]]/ {
  cell = $2
  sub(/\(.*/, "", cell)
  header = ""
  in_header = 1
  split("", port)
  split("", declared)
  split("", driven)
}

in_header {
  header = header " " $0
  if (index($0, ";")) {
    in_header = 0
    sub(/^[^(]*\(/, "", header)
    sub(/\).*/, "", header)
    count = split(header, names, /[[:space:],]+/)
    for (i = 1; i <= count; i++)
      port[names[i]] = 1
  }
}

{ print }

# a delayed copy of a pin follows its pin
/^[[:space:]]*wire[[:space:]].*delayed_/ {
  line = $0
  gsub(/[,;]/, " ", line)
  count = split(line, names, /[[:space:]]+/)
  for (i = 1; i <= count; i++) {
    if (names[i] !~ /^delayed_/)
      continue
    declared[names[i]] = 1
    pin = substr(names[i], 9)
    if (pin in port) {
      print "\tassign " names[i] " = " pin ";"
      driven[names[i]] = 1
    }
  }
}

# other delayed nets must be gate outputs
/^[[:space:]]*[a-z_]+[[:space:]]*\([[:space:]]*delayed_[A-Za-z0-9_]+[[:space:]]*,/ {
  line = $0
  sub(/^[^(]*\([[:space:]]*/, "", line)
  sub(/[[:space:]]*,.*/, "", line)
  driven[line] = 1
}

/^[[:space:]]*endmodule/ {
  for (name in declared)
    if (!(name in driven)) {
      print cell ": " name " has no driver" > "/dev/stderr"
      undriven = 1
    }
}

END { exit undriven }
