# names of what differs between two stage hashes: settings, files, or the recipe
function add(line) {
  if (line ~ /^[A-Z][A-Z0-9_]*=/)
    name = substr(line, 1, index(line, "=") - 1)
  else if (line ~ /^[0-9a-f]+ /) {
    split(line, field, " ")
    name = field[2]
  } else
    name = "recipe"
  if (!(name in seen)) {
    seen[name]
    list = list (list == "" ? "" : " ") name
  }
}

NR == FNR {
  old[$0]
  lines[++count] = $0
  next
}

{
  new[$0]
  if (!($0 in old))
    add($0)
}

END {
  for (i = 1; i <= count; i++)
    if (!(lines[i] in new))
      add(lines[i])
  if (list != "")
    printf " (%s)", list
}
