# keep the design's own signals and drop those of every cell inside it, with their value changes

/^\$scope / {
  depth++
  if (depth > 2) {
    next
  }
}

/^\$upscope / {
  depth--
  if (depth >= 2) {
    next
  }
}

/^\$var / {
  if (depth > 2) {
    next
  }
  kept[$4] = 1
}

/^\$enddefinitions/ {
  body = 1
  print
  next
}

body && /^[01xzXZ]/ {
  if (!(substr($0, 2) in kept)) {
    next
  }
}

body && /^[bBrR]/ {
  if (!($2 in kept)) {
    next
  }
}

{ print }
