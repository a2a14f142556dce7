#!/usr/bin/env bash
# Free space under a build folder before a long run.
# Usage: scripts/check_disk.sh FOLDER GIGABYTES
# Fails when the file system that holds FOLDER has less than GIGABYTES free,
# or when the figure cannot be read.
set -u
folder=${1:?usage: check_disk.sh FOLDER GIGABYTES}
need=${2:?usage: check_disk.sh FOLDER GIGABYTES}
mkdir -p "$folder" || { echo "check_disk: FAIL, cannot make $folder"; exit 1; }
free_kb=$(df -Pk "$folder/" 2>/dev/null | awk 'NR == 2 { print $4 }')
case "$free_kb" in
  ''|*[!0-9]*) echo "check_disk: FAIL, no free-space figure for $folder"; exit 1 ;;
esac
free_gb=$((free_kb / 1048576))
if [ "$free_gb" -lt "$need" ]; then
  echo "check_disk: FAIL, $free_gb GB free under $folder, the run needs $need GB"
  exit 1
fi
echo "check_disk: PASS, $free_gb GB free under $folder (the run needs $need GB)"
