# group 58 of the placed block, a full group in the strip west of the push path's macros, is taken
# out with its tie net and its clock pins
/^ *- spare_g058_low_[0-9]* /{
  :net
  /;/!{
    N
    b net
  }
  d
}
/^ *- spare_g058_/d
s/ ( spare_g058_[a-z0-9_]* [A-Z0-9]* )//g
