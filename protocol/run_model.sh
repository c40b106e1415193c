#!/bin/sh
# Protocol model run
set -u

model=$1
option=${2:-}
expected=${3:-}
dir=${MODEL_DIR:-build/model}
threads=${MODEL_THREADS:-4}

# Check the tools
for tool in rumur cc timeout; do
  if ! command -v $tool >/dev/null 2>&1; then
    echo "model: $tool not found"
    exit 1
  fi
done

# Write the source, with one option cleared when asked
mkdir -p $dir
name=$(basename $model .m)
if [ -n "$option" ]; then
  name=${name}_$option
  sed -e "s/^\(  $option: \)true;/\1FLIP;/" -e "s/^\(  $option: \)false;/\1true;/" \
      -e "s/^\(  $option: \)FLIP;/\1false;/" $model > $dir/$name.m
  if cmp -s $model $dir/$name.m; then
    echo "model: option $option not found in $model"
    exit 1
  fi
else
  cp $model $dir/$name.m
fi

# Generate and compile the checker
echo "model: generating $name"
rumur --threads $threads --output $dir/$name.c $dir/$name.m || exit 1
cc -O2 -mcx16 -o $dir/$name $dir/$name.c -lpthread || exit 1

# Run it with the five-minute limit
echo "model: checking $name"
start=$(date +%s)
timeout 300 $dir/$name > $dir/$name.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -E '^[[:space:]]*[0-9]+ states' $dir/$name.log | tail -1 | sed -e 's/^[[:space:]]*//' -e 's/ states.*/ states/')
message=$(sed -n '/error trace for the error/{n;n;p;q}' $dir/$name.log | sed -e 's/^[[:space:]]*//' -e 's/ states.*/ states/')
if [ -z "$message" ]; then
  message=$(sed -n 's/^[[:space:]]*liveness property "\(.*\)" violated.*/\1/p' $dir/$name.log | head -1)
fi
if [ $status -eq 124 ]; then
  echo "model: $name ran past five minutes"
  exit 1
fi

# Compare the result with the expected one
if [ -z "$option" ]; then
  if [ $status -ne 0 ] || ! grep -q 'No error found' $dir/$name.log; then
    echo "model: $name FAILED ($message), see $dir/$name.log"
    exit 1
  fi
  echo "model: $name passed, $states, ${seconds}s"
else
  case "$message" in
    *"$expected"*) found=1 ;;
    *) found=0 ;;
  esac
  if [ $status -eq 0 ] || [ $found -eq 0 ]; then
    echo "model: $name should report \"$expected\" but reported \"$message\""
    exit 1
  fi
  echo "model: $name reports \"$message\" as expected, ${seconds}s"
fi
