#!/usr/bin/env bash
# Layout run from fixed paths

set -euo pipefail
checkout=$(cd "$(dirname "$0")/.." && pwd -P)
mkdir -p "$checkout/build"
build=$(cd "$checkout/build" && pwd -P)
root=/tmp/sikasso-acq

# Check the tools' settings
for name in PDK_ROOT FLOW_HOME PYTHON_EXE; do
  if [ -z "${!name:-}" ]; then
    echo "fixed_paths: $name is not set"
    exit 1
  fi
done
if [ $# -eq 0 ]; then
  echo "fixed_paths: give the command to run"
  exit 2
fi

# Choose the namespace
# Mounts made in a private mount namespace vanish with the run and stay invisible to
# other runs, so two checkouts can build at once. Without root, a user namespace
# grants the mounts.
if [ "$(id -u)" -eq 0 ]; then
  namespace=(unshare --mount --propagation private)
else
  namespace=(unshare --user --map-root-user --mount --propagation private)
fi
if ! "${namespace[@]}" true 2>/dev/null; then
  echo "fixed_paths: '${namespace[*]}' is refused here, so the layout cannot run from fixed paths"
  exit 1
fi
echo "fixed_paths: $checkout at $root/source, $build at $root/build"

# Mount the checkout and its build folder, and run in a clean environment
# The build folder gets a mount of its own, since it may be a link out of the checkout.
mkdir -p $root/source $root/build $root/home
exec "${namespace[@]}" env -i \
  PATH=/usr/local/sbin:/usr/local/bin:/usr/sbin:/usr/bin:/sbin:/bin \
  HOME=$root/home LANG=C.UTF-8 TMPDIR=/tmp \
  PDK_ROOT="$PDK_ROOT" FLOW_HOME="$FLOW_HOME" PYTHON_EXE="$PYTHON_EXE" \
  FIXED_CHECKOUT="$checkout" FIXED_BUILD="$build" FIXED_ROOT=$root \
  bash -c '
    mount --bind "$FIXED_CHECKOUT" "$FIXED_ROOT/source"
    mount --bind "$FIXED_BUILD" "$FIXED_ROOT/build"
    cd "$FIXED_ROOT/source"
    unset FIXED_CHECKOUT FIXED_BUILD FIXED_ROOT OLDPWD
    exec "$@"
  ' fixed_paths "$@"
