#!/bin/bash
# Bad SDC view: the parser budget names hdr_strobe, which the block does not have
set -eu
source=$1
target=$2
sed 's/get_ports {hdr_valid /get_ports {hdr_strobe /' "$source" > "$target"
grep -q 'hdr_strobe' "$target"
