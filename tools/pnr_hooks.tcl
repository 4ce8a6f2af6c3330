proc hook_setup {} {
  set_effort normal
}
