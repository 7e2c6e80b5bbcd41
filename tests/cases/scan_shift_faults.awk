BEGIN { FS = OFS = "\t" }

# chain 3 expected one flop short
$1 == 3 { $2 = $2 - 1 }

# chain 4 expected with the wrong polarity
$1 == 4 { $3 = 1 - $3 }

{ print }
