#!/usr/bin/env bash
# SRAM run-time views
set -euo pipefail

name=sky130_sram_2kbyte_1rw1r_32x512_8
kit=${PDK_ROOT:?}/${PDK:-sky130A}/libs.ref/sky130_sram_macros
out=${1:?output folder}
mkdir -p "$out"

# Drop the 0.04 ns transition limit of the address and mask pins. No cell
# meets it at the slow corner, and repair would stop on it; the SDC holds
# these pins to a limit of its own.
echo "sram views: Liberty without the pin transition limit"
sed -e '/max_transition *: *0\.04 *;/d' "$kit/lib/${name}_TT_1p8V_25C.lib" > "$out/${name}_TT_1p8V_25C.lib"
if grep -q 'max_transition *: *0\.04' "$out/${name}_TT_1p8V_25C.lib"; then
  echo "sram views: limit still present" >&2
  exit 1
fi

# Give every input pin a gate area, since the kit's LEF has no antenna
# values and the router would otherwise leave long nets into the pins
# unprotected.
echo "sram views: LEF with input gate areas"
awk '
  /DIRECTION INPUT/ { print; print "      ANTENNAGATEAREA 0.06 ;"; inputs++; next }
                  { print }
  END { if (inputs == 0) exit 1; printf "sram views: %d input pins\n", inputs > "/dev/stderr" }
' "$kit/lef/$name.lef" > "$out/$name.lef"
