#!/bin/sh
# Fluting-DFE: run a flow command with the checkout and its build folder at
# fixed paths, in a fixed environment.
#
# OpenROAD's repairs order part of their work by memory address. With
# address randomization off, the addresses still follow the sizes of the
# strings that a stage holds (the paths that it reads and writes, and its
# environment) (runs/13_fixed_paths.rst). A stage's database also follows
# the number of threads in OpenMP's pool, which OpenMP takes from the
# processors that the process may run on unless OMP_NUM_THREADS sets it
# (runs/14_thread_pool.rst).
# So each stage runs in a mount namespace of its own, where the design's
# inputs lie at FIXED_ROOT and the build folder at FIXED_BUILD, whatever the
# checkout's path, with an environment of HOME, LANG, OMP_NUM_THREADS and
# PATH only. FIXED_ROOT holds rtl/, flow/ and constraints/ of the checkout,
# mounted read-only, home/, an empty home folder, and build, a link to
# FIXED_BUILD, where the checkout's build folder is mounted. OMP_NUM_THREADS
# is the stage's thread count, the THREADS argument, a whole number from 1
# written without leading zeros. PATH names the system's folders, where this
# machine has OpenROAD, Yosys and KLayout; the flow takes OpenROAD and Yosys
# from the flow's own install folder.
#
# Usage: fixed_paths.sh FIXED_ROOT FIXED_BUILD THREADS COMMAND [ARGUMENT ...]
# from the checkout's top folder, which holds rtl/, flow/ and constraints/;
# build/ is made there if it is missing.
set -eu

if [ "$#" -lt 4 ]; then
    echo "fixed_paths.sh: give FIXED_ROOT, FIXED_BUILD, THREADS and a command" >&2
    exit 2
fi
root=$1
work=$2
threads=$3
shift 3
case "$threads" in
    ''|*[!0-9]*|0*)
        echo "fixed_paths.sh: THREADS is '$threads', not a whole number from 1 without leading zeros" >&2
        exit 2 ;;
esac

checkout=$(pwd -P)
for entry in rtl flow constraints; do
    if [ ! -d "$checkout/$entry" ]; then
        echo "fixed_paths.sh: $checkout/$entry is not a folder; run from the checkout's top folder" >&2
        exit 2
    fi
done
# A clean checkout has no build folder; it is made here, where a stage first
# needs it. A build that is a file, or a link to a missing folder, is refused.
if [ ! -d "$checkout/build" ]; then
    if [ -e "$checkout/build" ] || [ -L "$checkout/build" ]; then
        echo "fixed_paths.sh: $checkout/build is there but is not a folder (a file, or a link to a missing folder)" >&2
        exit 2
    fi
    mkdir "$checkout/build"
fi
build=$(cd "$checkout/build" && pwd -P)
case "$build/" in
    "$root"/*|"$work"/*)
        echo "fixed_paths.sh: the build folder $build lies under $root or $work" >&2
        exit 2 ;;
esac

# Empty folders that the namespaces mount over; the host sees only these.
mkdir -p "$root" "$work"

# Outside the namespace, as root, the mounts need no user namespace.
if [ "$(id -u)" -eq 0 ]; then
    users=
else
    users="--user --map-root-user"
fi

# shellcheck disable=SC2086
exec unshare $users --mount --propagation private sh -euc '
    root=$1; work=$2; checkout=$3; build=$4; threads=$5; shift 5
    mount -t tmpfs -o size=64m fixed_root "$root"
    mkdir "$root/home"
    for entry in rtl flow constraints; do
        mkdir "$root/$entry"
        mount --bind "$checkout/$entry" "$root/$entry"
        mount -o remount,bind,ro "$root/$entry"
    done
    mount --bind "$build" "$work"
    ln -s "$work" "$root/build"
    cd "$root"
    exec env -i HOME="$root/home" LANG=C.UTF-8 OMP_NUM_THREADS="$threads" PATH=/usr/local/bin:/usr/bin:/bin "$@"
' fixed_paths "$root" "$work" "$checkout" "$build" "$threads" "$@"
