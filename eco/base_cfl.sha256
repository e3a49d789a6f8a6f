5a760bb56012e997a00d7252a8551413ec888459ca8bb65035860ec1509e37d3  cfl.gds
1ed9a5e2105fdee62823257af410241e87d889ab828c51549c68bf05a2a572d9  cfl.v
124c63cae4399549919aa0e6575666f8e9bfa00befef48e0ba5a3263b329b240  cfl.spef
