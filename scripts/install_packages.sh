#!/usr/bin/env bash
# Debian packages of the build

set -euo pipefail
python=${PYTHON:-/usr/bin/python3}

# Find what is missing
packages=()
command -v bc > /dev/null || packages+=(bc)
command -v make > /dev/null || packages+=(make)
command -v gunzip > /dev/null || packages+=(gzip)
command -v sha256sum > /dev/null || packages+=(coreutils)
"$python" -c "import networkx" 2> /dev/null || packages+=(python3-networkx)
"$python" -c "import matplotlib" 2> /dev/null || packages+=(python3-matplotlib)

# Install it
if [ ${#packages[@]} -gt 0 ]; then
  echo "packages: installing ${packages[*]}"
  if [ "$(id -u)" -ne 0 ]; then
    echo "packages: installing needs root; run 'apt-get install ${packages[*]}' as root"
    exit 1
  fi
  apt-get update -q
  DEBIAN_FRONTEND=noninteractive apt-get install -y -q --no-install-recommends "${packages[@]}"
fi

# Check that the Python of the checks now finds its modules
for module in networkx matplotlib; do
  "$python" -c "import $module" || { echo "packages: $python has no $module"; exit 1; }
done
echo "packages: all present"
