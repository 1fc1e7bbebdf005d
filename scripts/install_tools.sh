#!/bin/bash
# Test generator quaigh 0.0.6 and the project's grader (tools/atpg), under build/tools
set -euo pipefail
cd "$(dirname "$0")/.."

QUAIGH_VERSION=0.0.6
TOOLS=${TOOLS:-$PWD/build/tools}
GRADER=tools/atpg

# The SAT solver crate rustsat-kissat 0.1.6 clones kissat from GitHub at the
# tag rel-3.1.1 in its build script, and this machine reaches no GitHub. We
# serve it a local repository instead, built from Debian's source package of
# kissat 4.0.2 and tagged rel-3.1.1 only because that is the name the build
# script asks for. The content is kissat 4.0.2, not 3.1.1. Every function
# that rustsat-kissat 0.1.6 binds exists in 4.0.2.
KISSAT_URL=http://deb.debian.org/debian/pool/main/k/kissat/kissat_4.0.2.orig.tar.gz
KISSAT_SHA256=a8e58a70ebac09ccc0ba1465a69cfb9b31e562167d42df7535270d2733c386d7
KISSAT_TAG=rel-3.1.1

# Cargo and a toolchain
if ! command -v cargo >/dev/null; then
  for dir in "${CARGO_BIN:-}" "$HOME/.cargo/bin" /root/.cargo/bin; do
    if [ -n "$dir" ] && [ -x "$dir/cargo" ]; then
      PATH=$dir:$PATH
      break
    fi
  done
fi
if ! command -v cargo >/dev/null; then
  echo "install_tools: no cargo found"
  exit 1
fi
cargo_bin=$(dirname "$(command -v cargo)")
if ! cargo --version >/dev/null 2>&1; then
  # rustup's proxy picks no toolchain when HOME is empty (as in CI), so point
  # it at the installation next to cargo's
  export RUSTUP_HOME=$(dirname "$(dirname "$cargo_bin")")/.rustup
  if ! cargo --version >/dev/null 2>&1; then
    echo "install_tools: cargo in $cargo_bin finds no toolchain (RUSTUP_HOME=$RUSTUP_HOME)"
    exit 1
  fi
fi
export CARGO_HOME=$TOOLS/cargo
export CARGO_TARGET_DIR=$TOOLS/target
mkdir -p "$CARGO_HOME"

# Skip when nothing changed
stamp_input() {
  cargo --version
  rustc --version
  echo "quaigh $QUAIGH_VERSION"
  cat "$0"
  find "$GRADER" -path "$GRADER/target" -prune -o -type f -print | LC_ALL=C sort | xargs cat
}
stamp=$(stamp_input | sha256sum | cut -d' ' -f1)
if [ -f "$TOOLS/install.stamp" ] && [ "$(cat "$TOOLS/install.stamp")" = "$stamp" ] \
   && [ -x "$TOOLS/bin/quaigh" ] && [ -x "$TOOLS/bin/mfi_atpg" ]; then
  echo "install_tools: up to date ($TOOLS)"
  exit 0
fi
rm -f "$TOOLS/install.stamp"

# Local kissat repository
kissat_repo=$TOOLS/kissat.git
if ! git -C "$kissat_repo" rev-parse -q --verify "refs/tags/$KISSAT_TAG" >/dev/null 2>&1; then
  rm -rf "$kissat_repo" "$TOOLS/kissat_src"
  mkdir -p "$TOOLS/kissat_src"
  tarball=$TOOLS/kissat_4.0.2.orig.tar.gz
  if ! echo "$KISSAT_SHA256  $tarball" | sha256sum -c --quiet 2>/dev/null; then
    curl -fsS -o "$tarball" "$KISSAT_URL"
    echo "$KISSAT_SHA256  $tarball" | sha256sum -c --quiet
  fi
  tar xzf "$tarball" -C "$TOOLS/kissat_src" --strip-components=1
  git init -q -b master "$TOOLS/kissat_src"
  git -C "$TOOLS/kissat_src" add -A
  git -C "$TOOLS/kissat_src" -c user.name=install_tools -c user.email=install_tools@localhost \
    commit -q -m "kissat 4.0.2 from Debian's kissat_4.0.2.orig.tar.gz"
  git -C "$TOOLS/kissat_src" tag "$KISSAT_TAG"
  git clone -q --bare "$TOOLS/kissat_src" "$kissat_repo"
  rm -rf "$TOOLS/kissat_src"
fi

# libgit2 in cargo reads $XDG_CONFIG_HOME/git/config, whatever HOME is
export XDG_CONFIG_HOME=$TOOLS/xdg
mkdir -p "$XDG_CONFIG_HOME/git"
cat > "$XDG_CONFIG_HOME/git/config" <<EOF
[url "file://$kissat_repo"]
	insteadOf = https://github.com/arminbiere/kissat.git
EOF
export GIT_CONFIG_GLOBAL=$XDG_CONFIG_HOME/git/config

# Generator and grader
jobs=${INSTALL_JOBS:-4}
cargo install --locked --jobs "$jobs" quaigh --version "$QUAIGH_VERSION" --root "$TOOLS"
cargo install --locked --jobs "$jobs" --path "$GRADER" --root "$TOOLS"

"$TOOLS/bin/quaigh" --version
echo "$stamp" > "$TOOLS/install.stamp"
echo "install_tools: quaigh $QUAIGH_VERSION and mfi_atpg in $TOOLS/bin"
