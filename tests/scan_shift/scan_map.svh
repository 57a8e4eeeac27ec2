// ============================================================================
// scan_map.svh : chain lengths from the flow's chain map
// ============================================================================

// The map holds one line a level: its name, then the length of each chain.
task automatic read_map(input string path, input string level, input int chains, output int lengths [$]);
  int    file;
  int    count;
  int    value;
  string name;
  file = $fopen(path, "r");
  if (file == 0)
    $fatal(1, "chain map %s cannot be read", path);
  count = $fscanf(file, "%s", name);
  if (count != 1 || name != level)
    $fatal(1, "chain map %s is for '%s', not %s", path, name, level);
  lengths = {};
  for (int chain = 0; chain < chains; chain++) begin
    count = $fscanf(file, "%d", value);
    if (count != 1)
      $fatal(1, "chain map %s lists fewer than %0d chains", path, chains);
    lengths.push_back(value);
  end
  count = $fscanf(file, "%d", value);
  if (count == 1)
    $fatal(1, "chain map %s lists more than %0d chains", path, chains);
  $fclose(file);
endtask
