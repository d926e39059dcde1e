/^[ \t]*(#|$)/ { next }
net == "" && /^[ \t]*(\[power\.sources\]|power\.sources|sources)/ {
  if (!match($0, /^[ \t]*sources\.[A-Za-z0-9_]+[ \t]*=[ \t]*\[/)) {
    print "UNREAD", NR, $0
    next
  }
  net = $0
  sub(/^[ \t]*sources\./, "", net)
  sub(/[ \t]*=.*/, "", net)
  rest = substr($0, RLENGTH + 1)
  first = 1
}
net != "" {
  if (!first) rest = $0
  first = 0
  while (match(rest, /^[ \t,]*\["[A-Za-z0-9]+", *-?[0-9]+(\.[0-9]+)?, *-?[0-9]+(\.[0-9]+)?\]/)) {
    point = substr(rest, RSTART, RLENGTH)
    gsub(/[][",]/, " ", point)
    split(point, field, " ")
    printf "%s %s %.3f %s\n", net, field[1], field[2] + shift, field[3]
    rest = substr(rest, RLENGTH + 1)
  }
  if (rest ~ /^[ \t,]*\][ \t]*(#.*)?$/) {
    net = ""
  } else if (rest !~ /^[ \t,]*(#.*)?$/) {
    print "UNREAD", NR, $0
    net = ""
  }
}
