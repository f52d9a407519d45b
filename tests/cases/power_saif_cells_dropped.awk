# Leaves out the activity of every tenth cell of the block, about a tenth of its pins
{
  text = $0
  change = gsub(/\(/, "", text)
  change -= gsub(/\)/, "", text)
}

dropping {
  depth += change
  if (depth <= 3)
    dropping = 0
  next
}

/^ *\(INSTANCE / && depth == 3 && ++cells % 10 == 0 {
  depth += change
  dropping = 1
  next
}

{
  depth += change
  print
}
