# Every cell of one island (i19 unless island= is given) moved 100 um west in the DEF,
# or east where that would leave the die
BEGIN { if (island == "") island = "i19"; prefix = "spare_" island "_" }
$1 == "-" && index($2, prefix) == 1 {
  for (field = 3; field < NF; field++) {
    if ($field == "(" && $(field + 3) == ")") {
      $(field + 1) += ($(field + 1) >= 100000 ? -100000 : 100000)
      break
    }
  }
  print "    " $0
  next
}
{ print }
